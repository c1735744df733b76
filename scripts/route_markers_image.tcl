# ============================================================================
# route_markers_image.tcl  Picture of new cells and detailed-route markers
# ============================================================================
# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init route_markers_image.tcl
# with PFA_ODB (a database), PFA_DRC (a detailed-route violation report),
# PFA_PIXELS (image height) and PFA_PNG (the picture to write). Cells whose
# names start with late_ (the late change's copied cones) are highlighted;
# the report's markers are drawn over them. runs/023 made
# runs/images/pfa_late_023_route_markers.png so, at 800 pixels, then reduced
# it to 16 colours (convert -colors 16).

foreach name {PFA_ODB PFA_DRC PFA_PIXELS PFA_PNG} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
read_db $::env(PFA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "late_*" -highlight 0
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Route" $::env(PFA_DRC)]
catch {$category setMaxMarkers 100000}
gui::select_marker_category $category
save_image -resolution [expr {double([$die yMax]) / $dbu / $::env(PFA_PIXELS)}] -area $area $::env(PFA_PNG)
exit
