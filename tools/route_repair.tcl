# Routed repair: timing, slew and hold on extracted parasitics

# Aim 0.25 ns above zero, because the sign-off extraction read the worst paths about 0.2 ns slower than the
# flow's own final report (first whole sign-off run). The router's repair then reroutes and extracts again.
repair_routed_timing -setup_margin 0.25 -hold_margin 0.1 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20]
report_worst_slack -max > $::env(REPORTS_DIR)/5_route_repaired.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/5_route_repaired.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/5_route_repaired.rpt
