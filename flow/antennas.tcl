# Slew, setup and antenna repair after global routing

# Repair slew again, because timing repair at this stage can leave long nets on weak inverter chains, and
# mend the setup that the new buffers cost
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_global_route_electrical.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/5_global_route_repaired.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/5_global_route_repaired.rpt

# Repair antennas with a ratio margin, since the SRAM input pins carry only an assumed gate area and one
# diode for each pin was not enough
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
