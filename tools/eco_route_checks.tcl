# Wiring check of the respin, in laypnr's own command

set wiring_faults [check_wiring]
check [expr {$wiring_faults == 0}] wiring "$wiring_faults opens, dead ends, rings or joints"
