# ============================================================================
# pdn.tcl  Power grid from M1 rails to the M9 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M7 carries a strap pair every 10.8 um to join M6 to the M8 mesh: M6 and
# M8 both run east-west, and pdngen cannot join them directly. With pairs
# every 21.6 um on M7, M8 and M9, the static drop reached 2.66% on VDD and
# 2.41% on VSS against 2%, worst at the data-buffer SRAMs in the middle of
# the block (runs/008): current from M8 ran up to 10.8 um along the thin M7
# straps and then up to 10.8 um along M6. Halving the pitch on M7, M8 and M9
# halves both runs and doubles the M9 supply pins. M8 and M9 carry no signal
# routing; M7 gives about 12% of its tracks to the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default via arrays on V6 and V8 break the deck's cut spacing
# (V6 at 34 nm for 45 nm); these pitches pass it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Both masters bring VDD and VSS out as M4 bars across their width. M5 straps
# over each macro pick them up and meet the core grid's M6. The offset
# keeps the last strap clear of the bars' ends at the pin edge.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -grid_over_boundary \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.600
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
