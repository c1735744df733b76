# ============================================================================
# report_placed.tcl  Timing, wirelength and congestion after placement
# ============================================================================
# Run with openroad -exit on a placed database. Writes its reports to PFA_OUT.

foreach name {PFA_ODB PFA_SDC PFA_OUT PFA_CONFIG FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set out $::env(PFA_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------
set vts {}
set config [open $::env(PFA_CONFIG)]
foreach line [split [read $config] "\n"] {
  regexp {^export ASAP7_USE_VT\s*\??=\s*(.*)$} $line -> vts
}
close $config
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $path
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $library/$macro.lib
}
read_db $::env(PFA_ODB)
read_sdc $::env(PFA_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* $name]} {
    incr flops
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]

# Half-perimeter wirelength of signal nets
set hpwl 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] > 1} {
    set hpwl [expr {$hpwl + double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 12 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/placed_paths.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 > $out/placed_hold.rpt

# Failing endpoints by the RTL registers at both ends, bits folded together
set by_register {}
set by_register_worst {}
set by_unit {}
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set names {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $point]
    regsub {/[^/]+$} $name {} name
    regsub -all {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    lappend names $name
  }
  set slack [get_property $path slack]
  set key [join $names " -> "]
  dict incr by_register $key
  if {![dict exists $by_register_worst $key] || $slack < [dict get $by_register_worst $key]} {
    dict set by_register_worst $key $slack
  }
  dict incr by_unit "[regsub {[.\[].*} [lindex $names 0] {}] -> [regsub {[.\[].*} [lindex $names 1] {}]"
  incr endpoints
}
set units [open $out/placed_units.rpt w]
puts $units "Failing endpoints by start and end unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts $units [format "%6d  %s" $count $unit]
}
puts $units "\nFailing endpoints by start and end register, worst slack in ps"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_register] {
  puts $units [format "%6d %8.1f  %s" $count [dict get $by_register_worst $key] $key]
}
close $units

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
tee -quiet -variable ::route_log [list global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $out/placed_congestion.rpt]
set file [open $out/placed_groute.log w]
puts $file $::route_log
close $file

# Overflow summed over the congested gcells of the report
set overflow 0
set hot_cells 0
if {[file exists $out/placed_congestion.rpt]} {
  set file [open $out/placed_congestion.rpt]
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $file]] {
    incr overflow $amount
    incr hot_cells
  }
  close $file
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $out/placed_summary.txt w]
foreach {label value} [list \
  "core side (um)"                [format %.2f [expr {double([$core dx]) / $dbu}]] \
  "standard cells"                $cells \
  "scan flops"                    $flops \
  "cell area (um2)"               [format %.0f $cell_area] \
  "utilization of free area (%)"  [format %.1f [expr {100 * $cell_area / $row_area}]] \
  "signal HPWL (um)"              [format %.0f $hpwl] \
  "WNS setup, slow (ps)"          [format %.1f $wns] \
  "TNS setup, slow (ps)"          [format %.0f $tns] \
  "failing endpoints"             $endpoints \
  "WNS hold, slow (ps)"           [format %.1f $hold] \
  "global route overflow"         "$overflow in $hot_cells gcells"] {
  puts $summary [format "%-30s %s" $label $value]
}
close $summary
puts [exec cat $out/placed_summary.txt]
