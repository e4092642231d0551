read_db $::env(GATE_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set die [$block getDieArea]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - 1000}] [lindex [$inst getLocation] 1]
    break
  }
}
write_db $::env(GATE_ODB)
