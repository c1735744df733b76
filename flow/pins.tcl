# ============================================================================
# pins.tcl  Pin order and placement by side
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Bus bits in ascending order, single ports as they are
proc bits {block pattern} {
  set found {}
  if {[string match {*\[\]} $pattern]} {
    set pattern "^[string range $pattern 0 end-2]\\\[\\d+\\\]\$"
  } else {
    set pattern "^[string map {* .*} $pattern]\$"
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# ============================================================================
# Order along each edge
# ============================================================================
# West, from north to south: requests, response data around the middle of the
# logic band where the data buffer sits, response headers next to the banks.
set west {}
foreach pattern {req_valid req_hdr[] req_credit rsp_data_valid rsp_data[] rsp_hdr_valid rsp_hdr[] rsp_credit*} {
  lappend west {*}[bits $block $pattern]
}

# South, from west to east: forward data in buffer slice order, so that each
# 64-bit slice lies under its SRAM, then forward headers and the snoop channel.
set south {}
foreach pattern {fwd_data_valid fwd_data[] fwd_credit_data fwd_hdr_valid fwd_hdr[] fwd_credit_hdr snp_valid snp_msg[] snp_credit} {
  lappend south {*}[bits $block $pattern]
}

# North, from west to east: home data in slice order, home headers and
# completions, the ring node, and the core clock at the north-east corner.
set north {}
foreach pattern {home_data_valid home_data[] home_credit_data home_hdr_valid home_hdr[] home_credit_hdr home_cpl_valid home_cpl[] ring_node_id[] ring_in_valid ring_in_flit[] ring_out_valid ring_out_flit[] rst_ring_n clk_ring clk_core} {
  lappend north {*}[bits $block $pattern]
}

# East, from north to south: reset, scan enable, then chain ports in pairs
set east [concat [bits $block rst_core_n] [bits $block scan_en]]
for {set chain 0} {$chain < $::env(PFA_SCAN_CHAINS)} {incr chain} {
  lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set placed [concat $west $south $north $east]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 301 "port [$bterm getName] has no side"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  utl::error FLW 302 "a port is listed on two sides"
}

# ============================================================================
# Free spans
# ============================================================================
# West and east pins use M4 and M6, which a macro against that core edge
# blocks up to M4, so those spans are left out. North and south pins use M5
# and M7 and pass over the macros.
proc free_spans {block low high edge_x} {
  set dbu [$block getDbUnitsPerMicron]
  set halo $::env(MACRO_ROWS_HALO_Y)
  set spans [list [list $low $high]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $edge_x) > 1 && abs([$box xMax] - $edge_x) > 1} {
      continue
    }
    set cut_low [expr {double([$box yMin]) / $dbu - $halo}]
    set cut_high [expr {double([$box yMax]) / $dbu + $halo}]
    set kept {}
    foreach span $spans {
      lassign $span span_low span_high
      if {$cut_low > $span_low} {
        lappend kept [list $span_low [expr {min($span_high, $cut_low)}]]
      }
      if {$cut_high < $span_high} {
        lappend kept [list [expr {max($span_low, $cut_high)}] $span_high]
      }
    }
    set spans {}
    foreach span $kept {
      if {[lindex $span 1] - [lindex $span 0] > 1.0} {
        lappend spans $span
      }
    }
  }
  return $spans
}

# Slots spread evenly over the spans, in the order given
proc slots {spans count} {
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$total / $count}]
  set found {}
  foreach span $spans {
    lassign $span low high
    for {set at [expr {$low + $step / 2}]} {$at < $high && [llength $found] < $count} {set at [expr {$at + $step}]} {
      lappend found $at
    }
  }
  if {[llength $found] < $count} {
    utl::error FLW 303 "room for [llength $found] of $count pins"
  }
  return [list $step $found]
}

# ============================================================================
# Placement
# ============================================================================
# Neighbours alternate between the two layers of a side, so each layer sees
# twice the slot pitch. Clocks take the upper layer.
set pin_length 0.24
set end_room 1.0
set core_x0 [$core xMin]
set core_x1 [$core xMax]

set sides [list \
  west  $west  [free_spans $block [expr {$die_y0 + $end_room}] [expr {$die_y1 - $end_room}] $core_x0] {M4 M6} \
  east  $east  [free_spans $block [expr {$die_y0 + $end_room}] [expr {$die_y1 - $end_room}] $core_x1] {M4 M6} \
  south $south [list [list [expr {$die_x0 + $end_room}] [expr {$die_x1 - $end_room}]]] {M5 M7} \
  north $north [list [list [expr {$die_x0 + $end_room}] [expr {$die_x1 - $end_room}]]] {M5 M7}]

foreach {side names spans layers} $sides {
  lassign [slots $spans [llength $names]] step positions
  if {$side in {west east}} {
    set positions [lreverse $positions]
  }
  set tech [[ord::get_db] getTech]
  set pitch [[$tech findLayer [lindex $layers 1]] getPitch]
  if {2 * $step * $dbu < 2 * $pitch} {
    utl::error FLW 304 "$side pins $step um apart, too dense for [lindex $layers 1]"
  }
  set index 0
  foreach name $names position $positions {
    set layer [lindex $layers [expr {$index % 2}]]
    if {[string match clk_* $name]} {
      set layer [lindex $layers 1]
    }
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $side {
      west  { set location [list $die_x0 $position]; set size [list $pin_length $width] }
      east  { set location [list $die_x1 $position]; set size [list $pin_length $width] }
      south { set location [list $position $die_y0]; set size [list $width $pin_length] }
      north { set location [list $position $die_y1]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 305 [format "%-5s %4d pins, %.3f um apart, on %s" $side [llength $names] $step $layers]
}
