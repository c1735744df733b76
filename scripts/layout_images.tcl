# ============================================================================
# layout_images.tcl  PNG pictures of a placed or routed pfa
# ============================================================================
# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init layout_images.tcl
# Writes PFA_OUT/PFA_NAME_placement.png, _routed.png, _density.png and
# _rudy.png. With PFA_WINDOW set to "x0 y0 x1 y1" in um, it writes
# _window.png too: the signal wires on M2 to M4 and their vias in that
# window, each net named in PFA_WINDOW_NETS highlighted in a colour of its
# own (the GUI's highlight groups 0, 1 and so on).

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

  # One window, close up: the wires on M1 to M5 and their vias
  if {[info exists ::env(PFA_WINDOW)]} {
    set window $::env(PFA_WINDOW)
    if {[llength $window] != 4} {
      error "PFA_WINDOW must be four numbers, x0 y0 x1 y1 in um"
    }
    show "Layers/*" false
    foreach layer {M2 V2 M3 V3 M4} {
      show "Layers/$layer" true
    }
    show "Instances/*" false
    show "Misc/Instances/Names" false
    show "Nets/Signal" true
    set group 0
    if {[info exists ::env(PFA_WINDOW_NETS)]} {
      foreach name $::env(PFA_WINDOW_NETS) {
        select -type Net -name $name -highlight $group
        incr group
      }
    }
    save_image -resolution [expr {([lindex $window 2] - [lindex $window 0]) / 1600.0}] \
      -area $window ${stem}_window.png
    gui::clear_highlights -1
    show "Layers/*" true
    show "Instances/*" true
  }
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
