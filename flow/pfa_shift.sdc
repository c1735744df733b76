# ============================================================================
# pfa_shift.sdc  Scan shift constraints for pfa (ps, fF)
# ============================================================================

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl

set shift_period 10000

# ============================================================================
# Clocks
# ============================================================================
# The tester drives both clocks from one source while shifting, so they are
# timed as related clocks and the lockup latch carries the last chain across.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Test mode
# ============================================================================
# scan_en is high for the whole of shift mode, which opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports home_* -filter "direction == output"]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# clk_core interfaces
# ============================================================================
set core_outside [at_mean_arrival clk_core]
set scan_budget [expr {0.3 * $shift_period}]

# scan chains, east edge; chain 7 ends in the ring domain
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0            $scan_core_outputs

# Functional ports keep their functional budgets; shifting does not use them
set core_inputs [get_ports {req_* rsp_* snp_* fwd_* home_*} -filter "direction == input"]
set core_outputs [get_ports {req_* rsp_* snp_* fwd_* home_*} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 600 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ============================================================================
# clk_ring interfaces
# ============================================================================
set ring_outside [at_mean_arrival clk_ring]
set ring_budget [expr {0.4 * $shift_period}]

set ring_inputs [get_ports ring_* -filter "direction == input"]
set ring_outputs [get_ports ring_* -filter "direction == output"]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[7]}]

# ============================================================================
# Asynchronous resets
# ============================================================================
# Each reset takes an arrival at its own clock, so that the bound below has
# a start; the bound then replaces the setup check.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside 0 [get_ports rst_ring_n]

# rst_core_n feeds only the core reset synchronizer: bound its wire to one
# functional core period and drop the hold check, which has no meaning for it
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_core_n]
# rst_core_n is asynchronous to every clock
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n feeds only the ring reset synchronizer, bounded like rst_core_n
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_ring_n]
# rst_ring_n is asynchronous to every clock
set_false_path -hold -from [get_ports rst_ring_n]

# ============================================================================
# Functional crossings between clk_core and clk_ring
# ============================================================================
# The functional data inputs of the ring flops take clk_core data only through
# synchronizers or held handshake data, which shifting never uses; they keep
# the functional bound. The scan inputs of the ring flops are left to the
# related-clock checks above.
set ring_data_pins [get_pins -of_objects [all_registers -clock clk_ring -cells] -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to $ring_data_pins
# no hold check across the functional crossing, as in the functional mode
set_false_path -hold -from [get_clocks clk_core] -to $ring_data_pins

# No chain passes from clk_ring to clk_core, so every such path is functional
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# no hold check across the functional crossing, as in the functional mode
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
