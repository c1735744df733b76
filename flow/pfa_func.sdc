# ============================================================================
# pfa_func.sdc  Functional-mode constraints for pfa (ps, fF)
# ============================================================================

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl

set core_period 1111
set ring_period 10000

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Test mode
# ============================================================================
# scan_en is left free, so that this mode times it against its port budget
# below into every scan flop's scan enable and every clock gate's test
# enable, and times the shift paths at the functional clock.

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

# The flow reads this file once the tree is built and times the ports from
# the register then nearest the mean arrival; sign-off chooses again on the
# routed database. In run 026 the flow's register was clocked 24.3 ps after
# sign-off's at the fast corner, and 664 paths from req_hdr and rsp_data
# missed hold at sign-off after the flow had met them. The flow's own runs
# can take every clk_core input's earliest arrival PFA_FLOW_PORT_HOLD_PS
# earlier (flow/config.mk), so that its hold repair leaves that drift in
# hand; without the variable, as sign-off and the views read this file, the
# budget is the 0 below.
set core_min_in [expr {[info exists ::env(PFA_FLOW_PORT_HOLD_PS)] ? -$::env(PFA_FLOW_PORT_HOLD_PS) : 0}]

# request and response ingress, west edge
set ingress_inputs [get_ports {req_* rsp_*} -filter "direction == input"]
set ingress_outputs [get_ports {req_* rsp_*} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 450 $ingress_inputs
set_input_delay  {*}$core_outside -min $core_min_in $ingress_inputs
set_output_delay {*}$core_outside -max 450 $ingress_outputs
set_output_delay {*}$core_outside -min 0   $ingress_outputs

# snoop and forward egress, south edge
set egress_inputs [get_ports {snp_* fwd_*} -filter "direction == input"]
set egress_outputs [get_ports {snp_* fwd_*} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 500 $egress_inputs
set_input_delay  {*}$core_outside -min $core_min_in $egress_inputs
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs

# home channel, north edge
set home_inputs [get_ports home_* -filter "direction == input"]
set home_outputs [get_ports home_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 600 $home_inputs
set_input_delay  {*}$core_outside -min $core_min_in $home_inputs
set_output_delay {*}$core_outside -max 600 $home_outputs
set_output_delay {*}$core_outside -min 0   $home_outputs

# scan, east edge; chain 7 ends in the ring domain
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 333 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min $core_min_in [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 333 $scan_core_outputs
set_output_delay {*}$core_outside -min 0   $scan_core_outputs

# ============================================================================
# clk_ring interfaces
# ============================================================================
set ring_outside [at_mean_arrival clk_ring]
set ring_budget [expr {0.4 * $ring_period}]

# register ring, north edge
set ring_inputs [get_ports ring_* -filter "direction == input"]
set ring_outputs [get_ports ring_* -filter "direction == output"]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# ============================================================================
# Asynchronous resets
# ============================================================================
# Each reset takes an arrival at its own clock, so that the bound below has
# a start; the bound then replaces the setup check.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside 0 [get_ports rst_ring_n]

# rst_core_n feeds only the core reset synchronizer: bound its wire to one
# core period and drop the hold check, which has no meaning for it
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# rst_core_n is asynchronous to every clock
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n feeds only the ring reset synchronizer, bounded like rst_core_n
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_ring_n]
# rst_ring_n is asynchronous to every clock
set_false_path -hold -from [get_ports rst_ring_n]

# ============================================================================
# Crossings between clk_core and clk_ring
# ============================================================================
# Core-to-ring traffic is the handshake acknowledge and core-ready levels into
# synchronizers and read data held stable while acknowledge is high: bound the
# skew between bits to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the clocks are asynchronous, so a hold check across them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Ring-to-core traffic is the handshake request into a synchronizer and the
# address, data and write bit held stable while the request is high
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the clocks are asynchronous, so a hold check across them has no meaning
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
