# ============================================================================
# late_cells.tcl  Cells of the routed base: name, master and location
# ============================================================================
# One line a cell, tab-separated, so that names keep their escapes

read_db $::env(LATE_ODB)
set handle [open $::env(LATE_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
}
close $handle
