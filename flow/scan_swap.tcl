# ============================================================================
# scan_swap.tcl  Replace plain flops by SDFH scan flops
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 101 "scan_en has no net to drive the scan enables"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SDFH has SE and SI besides the DFFHQN pins, so odb cannot swap the master
# in place. Each flop is rebuilt under its own name on the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 102 "no SDFHx${drive} in flavour $flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Leftovers
# ----------------------------------------------------------------------------
# A register that is not a scan flop would drop out of the chains unseen
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 103 "[llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
utl::info FLW 104 "swapped $swapped flops to SDFH scan flops"
