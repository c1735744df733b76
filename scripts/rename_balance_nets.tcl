# ============================================================================
# rename_balance_nets.tcl  Balancing nets renamed apart from their buffers
# ============================================================================
# For a database built before flow/balance_clock.tcl named its nets
# clkbal_net_N: the nets it named clkbal_N, like their buffers, are renamed
# in place, and nothing else changes. Run with openroad -exit and PFA_ODB.
read_db $::env(PFA_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clkbal_([0-9]+)$} $name -> index]} {
    if {[$block findInst $name] eq "NULL"} {
      error "net $name has no buffer of the same name"
    }
    $net rename "clkbal_net_$index"
    incr renamed
  }
}
if {$renamed == 0} {
  error "no balancing net named clkbal_N in $::env(PFA_ODB)"
}
write_db $::env(PFA_ODB)
puts "RESULT $renamed balancing nets renamed in $::env(PFA_ODB)"
