set block [ord::get_db_block]
set port [$block findBTerm link_valid]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M4]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 84}] 20004 [$die xMax] 20028
$pin setPlacementStatus PLACED
