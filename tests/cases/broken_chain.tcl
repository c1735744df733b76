# ============================================================================
# broken_chain.tcl  One scan input cut from its chain
# ============================================================================
# expect: chain 3 branches or breaks

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
  }
}
