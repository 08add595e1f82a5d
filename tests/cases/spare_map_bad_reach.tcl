# Spare sets of the west half moved east

set expected_failure "spare reach"
set block [ord::get_db_block]
set core [$block getCoreArea]
set shift [expr {([$core xMax] - [$core xMin]) / 2}]
set middle [expr {[$core xMin] + $shift}]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match spare_* [$inst getName]] && $x < $middle} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
  }
}
