# Line-buffer macro 1 turned the wrong way

set expected_failure "mirrored pairs"
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {lbuf.*?\[1\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    set location [$inst getLocation]
    $inst setOrient MYR90
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}
