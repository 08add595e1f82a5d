# Line-buffer macro 3 moved off the routing grid

set expected_failure "macro top edges"
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {lbuf.*?\[3\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 2500}]
    $inst setPlacementStatus FIRM
  }
}
