# ============================================================================
# pre_grt.tcl  Global routing capacity by layer and clock routing rules
# ============================================================================

# Global route's repair sees the signal wire capacitance of the routed block
source $::env(PFA_FLOW)/rc_scale.tcl

# The platform derates every layer by 25%. Cell pins are reached on M1 to
# M3, so the lower layers keep most of that margin, while M4 to M7 carry the
# long wires over the bank row, where M6 is the only horizontal layer above
# the SRAMs. With 25% there, global routing still overflowed after 60
# congestion iterations; with 10% it converged in 10 (runs/006).
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

# Clock nets that reach register clock pins route with the default rule.
# The tree builder gives each gated clock's root net double spacing; since
# flow/flatten_gates.tcl lets gates of at most PFA_GATE_DIRECT_SINKS registers
# drive them directly, those root nets are leaf nets, and the router must
# keep double spacing at every register clock pin they reach: 669 nets and
# 8,135 pins in run 009's south_d, none in run 008. South_d's detailed
# routing ran about 1.5 times slower than run 008's; south_b, with no rule at
# register pins but 1,161 rule nets against run 008's 356, ran as slowly
# (runs/009), so the rule is one candidate cause of the slowdown among
# others (the denser M7 straps). Nets above the gates keep the rule.
set pfa_leaf_nets 0
set pfa_leaf_pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [$master isSequential]
        && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    $net setNonDefaultRule NULL
    incr pfa_leaf_nets
    incr pfa_leaf_pins $registers
  }
}
utl::info FLW 432 "$pfa_leaf_nets clock nets with $pfa_leaf_pins register clock pins route with the default rule"
