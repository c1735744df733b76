# ============================================================================
# eco_wire.tcl  Wire edits on the routed database
# ============================================================================
# Runs inside ORFS (make run) in the ECO variant's results folder, which holds
# a copy of the routed 6_final.odb, its SDC and its extraction. It applies
# the edits listed in ECO_WIRE_EDITS to the wires of named nets and writes
# 6_1_fill.odb, from which the flow's final report and GDS steps run. No
# cell moves and no other net changes.
#
# The file lists one edit a line, in the terms of the database's own DEF:
#   <net> remove <layer> ( x y ) ( x * )      a wire segment
#   <net> remove <layer> ( x y ) <via>        a via
#   <net> remove <layer> ( x y ) RECT ( dx1 dy1 dx2 dy2 )
#   <net> add    <layer> ( x y ) ( x * )
# '#' starts a comment. Every removed element must be found in the net's
# routing exactly once and every added one must be new, or the script stops
# with an error. The net's routing is written out again afterwards and must
# equal the edited list.
#
# The script checks the edits against the net's own routing only, not
# against other nets or the supply grid: sign-off judges the result. Every
# shape in the window must be read first, the supply's via stacks too. In
# run 029, an edit that ran net14586 straight along its M4 track to remove
# an M2 short met the M4 landing of a VSS via stack there, which the search
# of the window had left out, and sign-off's LVS found a VSS short instead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

if {![env_var_exists_and_non_empty ECO_WIRE_EDITS] || ![file readable $::env(ECO_WIRE_EDITS)]} {
  utl::error FLW 560 "ECO_WIRE_EDITS must name a readable file of wire edits"
}

# One routing element in a canonical form: single spaces, no NEW, no ';'
proc pfa_wire_element {text} {
  set text [string trim [regsub -all {\s+} $text " "]]
  regsub {\s*;$} $text "" text
  regsub {^(\+ ROUTED|NEW) } $text "" text
  return $text
}

# The routed elements of each net in NETS, as written by write_def
proc pfa_def_routes {def nets} {
  set routes [dict create]
  set in_nets 0
  set current ""
  set text ""
  set chan [open $def r]
  while {[gets $chan line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {!$in_nets} { continue }
    if {[string match "END NETS*" $line]} { break }
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name] && [lsearch -exact $nets $name] >= 0} {
      set current $name
      set text ""
    }
    if {$current ne ""} {
      append text " " $line
      if {[regexp {;\s*$} $line]} {
        set elements {}
        set routed [string first "+ ROUTED " $text]
        if {$routed >= 0} {
          set body [string range $text [expr {$routed + 9}] end]
          regsub {\s*;\s*$} $body "" body
          if {[regexp { \+ } $body]} {
            utl::error FLW 561 "$current: a property follows the routing in the DEF, which this script does not read"
          }
          foreach element [split [regsub -all { NEW } $body "\x01"] "\x01"] {
            lappend elements [pfa_wire_element $element]
          }
        } elseif {[regexp {\+ (FIXED|COVER|NOSHIELD) } $text]} {
          utl::error FLW 562 "$current: routing other than ROUTED, which this script does not edit"
        }
        dict set routes $current $elements
        set current ""
      }
    }
  }
  close $chan
  foreach name $nets {
    if {![dict exists $routes $name]} {
      utl::error FLW 563 "$name: no such net in $def"
    }
  }
  return $routes
}

# Read the edits
set edits {}
set nets {}
set chan [open $::env(ECO_WIRE_EDITS) r]
set number 0
while {[gets $chan line] >= 0} {
  incr number
  regsub {#.*$} $line "" line
  if {[string trim $line] eq ""} { continue }
  if {![regexp {^\s*(\S+)\s+(remove|add)\s+(\S.*)$} $line -> name action element]} {
    utl::error FLW 564 "$::env(ECO_WIRE_EDITS) line $number: not '<net> remove|add <element>': $line"
  }
  lappend edits [list $name $action [pfa_wire_element $element]]
  if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
}
close $chan
if {[llength $edits] == 0} {
  utl::error FLW 565 "$::env(ECO_WIRE_EDITS) lists no edit"
}

set before_def $::env(RESULTS_DIR)/6_0_eco_wire_before.def
write_def $before_def
set routes [pfa_def_routes $before_def $nets]

# Apply the edits to the element lists
foreach edit $edits {
  lassign $edit name action element
  set elements [dict get $routes $name]
  set found [lsearch -all -exact $elements $element]
  if {$action eq "remove"} {
    if {[llength $found] != 1} {
      utl::error FLW 566 "$name: '$element' found [llength $found] times in its routing, not once"
    }
    set elements [lreplace $elements [lindex $found 0] [lindex $found 0]]
  } else {
    if {[llength $found] != 0} {
      utl::error FLW 567 "$name: '$element' is already in its routing"
    }
    lappend elements $element
  }
  dict set routes $name $elements
  utl::info FLW 568 "$name: $action $element"
}

# Encode each edited net's wire again, one path per element, as the DEF
# reader does
proc pfa_encode_element {encoder element} {
  global tech block
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $element]
  set layer [$tech findLayer [lindex $tokens 0]]
  if {$layer eq "NULL"} {
    utl::error FLW 569 "'$element': no layer [lindex $tokens 0]"
  }
  $encoder newPath $layer ROUTED
  set x ""
  set y ""
  set rect 0
  set index 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "("} {
      set close [lsearch -start $index -exact $tokens ")"]
      if {$close < 0} {
        utl::error FLW 574 "'$element': a bracket is not closed"
      }
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      set index [expr {$close + 1}]
      if {$rect} {
        if {[llength $values] != 4} {
          utl::error FLW 575 "'$element': RECT needs four numbers"
        }
        $encoder addRect {*}$values
        set rect 0
        continue
      }
      if {[llength $values] < 2 || [llength $values] > 3} {
        utl::error FLW 576 "'$element': a point needs two numbers and an optional extension"
      }
      lassign $values px py ext
      set x [expr {$px eq "*" ? $x : $px}]
      set y [expr {$py eq "*" ? $y : $py}]
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    } elseif {$token eq "RECT"} {
      set rect 1
      incr index
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          utl::error FLW 570 "'$element': no via $token"
        }
        $encoder addVia $via
      }
      incr index
    }
  }
}

foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 571 "$name: no such net in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element [dict get $routes $name] {
    pfa_encode_element $encoder $element
  }
  $encoder end
}

# The written routing must be the edited list
set after_def $::env(RESULTS_DIR)/6_0_eco_wire_after.def
write_def $after_def
set written [pfa_def_routes $after_def $nets]
foreach name $nets {
  set want [lsort [dict get $routes $name]]
  set got [lsort [dict get $written $name]]
  if {$want ne $got} {
    utl::error FLW 572 "$name: the written routing differs from the edited list"
  }
  utl::info FLW 573 "$name: [llength $got] routing elements written as edited"
}
file delete $before_def $after_def

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
