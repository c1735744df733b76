# ============================================================================
# tile_density.tcl  Cell area over row area in square tiles
# ============================================================================
# Run as: openroad -no_init -exit tile_density.tcl with PFA_ODB (a
# database), PFA_BIN (tile edge in um) and PFA_OUT (the table to write).
# Each line of PFA_OUT is "x,y cell% new%": the tile's column and row, the
# area of its cells over its row area, and that of the late change's copied
# cones (names late_*), by cell centre. Fill, decap and tap cells and
# macros are left out, and so are tiles whose rows cover less than half of
# them. A histogram by tens of percent goes to the log. Used by runs/023.

foreach name {PFA_ODB PFA_BIN PFA_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
read_db $::env(PFA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {int($::env(PFA_BIN) * $dbu)}]
set site [dict create]
set cell [dict create]
set new [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    set next [expr {min(($x / $bin + 1) * $bin, [$box xMax])}]
    dict incr site "[expr {$x / $bin}],[expr {[$box yMin] / $bin}]" [expr {($next - $x) * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match *FILL* $name] ||
      [string match DECAP* $name] || [string match TAP* $name]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
  set area [expr {[$box getDX] * [$box getDY]}]
  dict incr cell $key $area
  if {[string match late_* [$inst getName]]} {
    dict incr new $key $area
  }
}
set histogram [dict create]
set out [open $::env(PFA_OUT) w]
dict for {key rows} $site {
  if {$rows < $bin * $bin / 2} {
    continue
  }
  set used [expr {[dict exists $cell $key] ? [dict get $cell $key] : 0}]
  set added [expr {[dict exists $new $key] ? [dict get $new $key] : 0}]
  set share [expr {100.0 * $used / $rows}]
  puts $out [format "%s %.1f %.1f" $key $share [expr {100.0 * $added / $rows}]]
  dict incr histogram [expr {int($share / 10) * 10}]
}
close $out
foreach low [lsort -integer [dict keys $histogram]] {
  puts "cells at $low-[expr {$low + 10}]% of their rows: [dict get $histogram $low] tiles"
}
exit
