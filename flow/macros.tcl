# ============================================================================
# macros.tcl  Directory bank and data-buffer SRAM placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set side [expr {$core_x1 - $core_x0}]
set arrangement $::env(PFA_ARRANGEMENT)

# Macros are found by master and ordered by the index in their names, which
# is the bank number and the 64-bit slice of the data buffer.
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

# Lower-left corner in um. The pins of both masters sit on their left edge in
# R0, so MY turns them to the right.
proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set banks [macros_of $block fakeram_256x128]
set buffers [macros_of $block fakeregfile_128x64]
if {[llength $banks] != 8 || [llength $buffers] != 4} {
  utl::error FLW 201 "expected 8 banks and 4 buffer SRAMs, found [llength $banks] and [llength $buffers]"
}

set bank_master [[lindex $banks 0] getMaster]
set buffer_master [[lindex $buffers 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# ============================================================================
# Directory banks
# ============================================================================
# Pairs face each other across a channel that holds both bank slices, and
# stand back to back with the next pair. Bank 2p has its pins on the right
# (MY), bank 2p+1 on the left (R0).
if {$arrangement eq "south"} {
  # One row of four pairs from the west to the east core edge. The channels
  # take what the core width leaves.
  set channel [expr {($side - 8 * $bank_width) / 4}]
  if {$channel < $::env(PFA_BANK_CHANNEL) - 1.0} {
    utl::error FLW 202 "bank row needs [expr {8 * $bank_width + 4 * ($::env(PFA_BANK_CHANNEL) - 1.0)}] um, core is $side um"
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_x0 + $pair * (2 * $bank_width + $channel)}]
    place_at [lindex $banks [expr {2 * $pair}]] $x $core_y0 MY
    place_at [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel}] $core_y0 R0
  }
  set band_x0 $core_x0
  set band_x1 $core_x1
  set band_y0 [expr {$core_y0 + $bank_height + $halo_y}]
  set band_y1 $core_y1

  # Channel mouths
  # Every wire of a pair's banks leaves its channel through the mouth above
  # it, and in runs/008 137 of the 170 routing violations left after 13
  # iterations lay at one mouth. A soft blockage keeps global placement out
  # of a strip PFA_MOUTH_BLOCK_UM high across each mouth, 2 um wider than the
  # channel on both sides; legalisation may still put cells there.
  set mouth $::env(PFA_MOUTH_BLOCK_UM)
  if {$mouth > 0} {
    for {set pair 0} {$pair < 4} {incr pair} {
      set x0 [expr {$core_x0 + $pair * (2 * $bank_width + $channel) + $bank_width - 2.0}]
      set x1 [expr {$x0 + $channel + 4.0}]
      set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($band_y0 + $mouth) * $dbu)}]]
      $blockage setSoft
      utl::info FLW 206 [format "soft placement blockage over channel mouth %d: x %.2f to %.2f, y %.2f to %.2f" \
        $pair $x0 $x1 $band_y0 [expr {$band_y0 + $mouth}]]
    }
  }
} elseif {$arrangement eq "east"} {
  # Two rows of two pairs against the east edge, banks 0-3 on the south edge
  # and 4-7 on top of them. The strip that the rows leave at the north edge
  # takes logic.
  set channel $::env(PFA_BANK_CHANNEL)
  set row_width [expr {4 * $bank_width + 2 * $channel}]
  set row_x0 [expr {$core_x1 - $row_width}]
  set rows [list $core_y0 [expr {$core_y0 + $bank_height}]]
  if {$core_y0 + 2 * $bank_height > $core_y1} {
    utl::error FLW 203 "two bank rows need [expr {2 * $bank_height}] um, core is $side um"
  }
  for {set bank 0} {$bank < 8} {incr bank} {
    set row [expr {$bank / 4}]
    set pair [expr {($bank % 4) / 2}]
    set x [expr {$row_x0 + $pair * (2 * $bank_width + $channel)}]
    set orient MY
    if {$bank % 2} {
      set x [expr {$x + $bank_width + $channel}]
      set orient R0
    }
    place_at [lindex $banks $bank] $x [lindex $rows $row] $orient
  }
  set band_x0 $core_x0
  set band_x1 [expr {$row_x0 - $halo_x}]
  set band_y0 $core_y0
  set band_y1 $core_y1
} else {
  utl::error FLW 204 "unknown arrangement '$arrangement'"
}

# ============================================================================
# Data buffer
# ============================================================================
# Two face-to-face pairs, slices 0-3 from west to east, in the middle of the
# logic band and west of its centre, near the response ingress. Both egress
# channels read them, so their data runs straight to the north and south pins.
set buffer_channel $::env(PFA_BUFFER_CHANNEL)
set pair_width [expr {2 * $buffer_width + $buffer_channel}]
set pair_gap [expr {2 * $buffer_channel}]
set band_width [expr {$band_x1 - $band_x0}]
set buffer_x0 [expr {$band_x0 + 0.15 * $band_width}]
set buffer_y [expr {($band_y0 + $band_y1 - $buffer_height) / 2}]
set pair_x [list $buffer_x0 [expr {$buffer_x0 + $pair_width + $pair_gap}]]

# PFA_BUFFER_X = mouths (south row only): each pair stands centred between
# two bank channel mouths, pair 0 between the mouths of bank pairs 0 and 1,
# pair 1 between those of bank pairs 1 and 2. With the pairs at 15% of the
# band (PFA_BUFFER_X = west), u_dbuf.g_sram[2] stood straight above the mouth
# of bank pair 1, whose wires run north, and 106 of the 111 routing
# violations of runs/012 lay at that mouth.
if {$::env(PFA_BUFFER_X) eq "mouths" && $arrangement eq "south"} {
  set pair_x {}
  for {set pair 0} {$pair < 2} {incr pair} {
    set mouth_x1 [expr {$core_x0 + $pair * (2 * $bank_width + $channel) + $bank_width + $channel}]
    set next_x0 [expr {$mouth_x1 + 2 * $bank_width}]
    set x [expr {($mouth_x1 + $next_x0 - $pair_width) / 2}]
    # Whole sites keep both SRAMs on the placement grid
    lappend pair_x [expr {0.054 * round($x / 0.054)}]
  }
} elseif {$::env(PFA_BUFFER_X) ne "west"} {
  utl::error FLW 207 "unknown PFA_BUFFER_X '$::env(PFA_BUFFER_X)' for arrangement '$arrangement'"
}

# 2.16 um is 8 rows and 45 M4 pitches: the SRAM pins stay on track
set grid 2.16
set buffer_y [expr {$core_y0 + $grid * round(($buffer_y - $core_y0) / $grid)}]
for {set pair 0} {$pair < 2} {incr pair} {
  set x [lindex $pair_x $pair]
  place_at [lindex $buffers [expr {2 * $pair}]] $x $buffer_y MY
  place_at [lindex $buffers [expr {2 * $pair + 1}]] [expr {$x + $buffer_width + $buffer_channel}] $buffer_y R0
}

# ============================================================================
# Record
# ============================================================================
foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  utl::info FLW 205 [format "%-48s %-20s %-3s %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
