# ============================================================================
# spares.tcl  Spare gates beside the transaction table
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Table centre from its placed cells
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[string match u_ttable.* [$inst getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 301 "no placed cells of u_ttable"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# Spare set, one group at each of four points around the centre
set spare_masters {
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  INVx2_ASAP7_75t_L   2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L  1
  BUFx2_ASAP7_75t_L   1
}
set offset [expr {round(12.0 * $dbu)}]
set points [list \
  [list [expr {-$offset}] [expr {-$offset}]] \
  [list $offset [expr {-$offset}]] \
  [list [expr {-$offset}] $offset] \
  [list $offset $offset]]

# Each group's inputs are held low by a tie cell of its own. The group is
# placed in a loose cluster; detailed placement legalizes it.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spares 0
set held {}
set held_nets {}
for {set group 0} {$group < [llength $points]} {incr group} {
  lassign [lindex $points $group] dx dy
  set x [expr {round($centre_x + $dx)}]
  set y [expr {round($centre_y + $dy)}]

  set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
  set tie_net [odb::dbNet_create $block spare_low_$group]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend held $tie

  set index 0
  foreach {master_name copies} $spare_masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 302 "spare master $master_name not found"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set name spare_${group}_[regsub {_ASAP7.*} $master_name {}]_$copy
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      set column [expr {$index % 4}]
      set row [expr {$index / 4}]
      $inst setLocation [expr {$x + round(($column + 1) * 1.2 * $dbu)}] [expr {$y + round($row * 0.27 * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend held $inst
      incr index
      incr spares
    }
  }
  lappend held_nets $tie_net
}
# Supplies first: global_connect skips an instance that is dont_touch, which
# would leave the spares off the grid.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
utl::info FLW 303 [format "%d spare gates in %d groups around the table centre (%.1f, %.1f) um" \
  $spares [llength $points] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
