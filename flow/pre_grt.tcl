# ============================================================================
# pre_grt.tcl  Global routing capacity by layer
# ============================================================================

# The platform derates every layer by 25%. Cell pins are reached on M1 to
# M3, so the lower layers keep most of that margin, while M4 to M7 carry the
# long wires over the bank row, where M6 is the only horizontal layer above
# the SRAMs. With 25% there, global routing still overflowed after 60
# congestion iterations; with 10% it converged in 10 (runs/006).
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
