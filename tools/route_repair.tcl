# Routed repair: timing, slew and hold on extracted parasitics

# Extract with the kit's slow-corner rules, as the sign-off does, because with the platform's rules the
# repair read half the sign-off slew on 500 to 800 um nets under the north-west pins. Aim 0.25 ns above
# zero, because the sign-off read the worst paths about 0.2 ns slower than the flow's own final report
# (first whole sign-off run). The repair reroutes and extracts again after each round.
repair_routed_timing -setup_margin 0.25 -hold_margin 0.1 \
  -extract_args [list -ext_model_file $::env(ROUTE_REPAIR_RC_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20]
report_worst_slack -max > $::env(REPORTS_DIR)/5_route_repaired.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/5_route_repaired.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/5_route_repaired.rpt
