# ============================================================================
# layout_images.tcl  PNG pictures of a placed or routed pfa
# ============================================================================
# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init layout_images.tcl
# Writes PFA_OUT/PFA_NAME_placement.png, _routed.png, _density.png and
# _rudy.png.

proc show {control visible} {
  if {[catch {gui::set_display_controls $control visible $visible} message]} {
    puts "display control $control: $message"
  }
}

set status 0
if {[catch {
  foreach name {PFA_ODB PFA_OUT PFA_NAME} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  read_db $::env(PFA_ODB)
  set stem $::env(PFA_OUT)/$::env(PFA_NAME)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set resolution [expr {double([$die yMax]) / $dbu / 1600}]
  file mkdir $::env(PFA_OUT)

  # Placement: macros, cells and pins, without the supply grid
  show "*" false
  show "Instances/*" true
  show "Shape Types/*" true
  show "Misc/Instances/*" false
  show "Misc/Instances/Names" true
  show "Misc/Instances/Pins" true
  show "Misc/Scale bar" true
  save_image -resolution $resolution -area $area ${stem}_placement.png

  # Routing: cells and signal wires on every layer, without the supply grid
  show "Layers/*" true
  show "Nets/*" true
  show "Nets/Power" false
  show "Nets/Ground" false
  save_image -resolution $resolution -area $area ${stem}_routed.png
  show "Layers/*" false

  # Cell density
  show "Heat Maps/Placement Density" true
  save_image -resolution $resolution -area $area ${stem}_density.png
  show "Heat Maps/Placement Density" false

  # Estimated routing congestion
  show "Heat Maps/Estimated Congestion (RUDY)" true
  save_image -resolution $resolution -area $area ${stem}_rudy.png
} message]} {
  puts "ERROR: $message"
  set status 2
}
exit $status
