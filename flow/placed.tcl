# Placed timing at the slow corner

set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_file
report_tns -digits 3 >> $report_file
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts "Placed timing: [exec head -1 $report_file]"
