# Spare sets removed from the west half

set expected_failure "spare reach"
set block [ord::get_db_block]
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lindex [$inst getLocation] 0] < $middle} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
