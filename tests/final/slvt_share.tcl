# ============================================================================
# slvt_share.tcl  Two in five LVT and RVT cells swapped to SLVT
# ============================================================================
# check: final
# expect: FAIL SLVT

set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  incr index
  if {$index % 5 < 2} {
    set fast [$db findMaster ${stem}SL]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
    }
  }
}
