# Replay flag of lane 0 renamed out of reach of the name search

set expected_failure "netlist"
set block [ord::get_db_block]
set replay [$block findInst {g_lane\[0\].u_ctrl.replay$_DFFE_PP0P_}]
$replay rename lane0_flag
puts "Renamed the replay register of lane 0 to [$replay getName]"
