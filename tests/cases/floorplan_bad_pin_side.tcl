# Array pin on the south edge

set expected_failure "pin sides"
set block [ord::get_db_block]
set bterm [$block findBTerm {arr_wdata[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set bottom [[$block getDieArea] yMin]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer met2] 1000230 $bottom 1000510 [expr {$bottom + 1000}]
$bpin setPlacementStatus PLACED
