# pdngen makes supply pins only for the core grid, so the sensor supply gets
# its pins here, on its own M9 straps, where its bump lands
set block [ord::get_db_block]
set net [$block findNet VDD_SENSOR]
set bterm [$block findBTerm VDD_SENSOR]
if { $bterm == "NULL" } {
  set bterm [odb::dbBTerm_create $net VDD_SENSOR]
}
$bterm setSigType POWER
$bterm setIoType INOUT
$bterm setSpecial

set pins 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr pins
  }
}
if { $pins == 0 } {
  utl::error FLW 908 "no M9 strap on VDD_SENSOR to carry its pin"
}
utl::info FLW 908 "VDD_SENSOR pins on $pins M9 straps"
