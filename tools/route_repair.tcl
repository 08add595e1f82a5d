# Routed repair: timing, slew and hold on extracted parasitics

# Route again the nets that the steps below change
proc route_again {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Put diodes on nets within 10% of the antenna limit, because the sign-off fails a ratio that the router
# passes at the limit itself
proc add_diodes {} {
  if {[repair_antennas -ratio_margin 10]} {
    detailed_route {*}$::all_args
    return 1
  }
  return 0
}

# Extract with the kit's slow-corner rules, as the sign-off does, because with the platform's rules the
# repair read half the sign-off slew on 500 to 800 um nets under the north-west pins. Aim 0.25 ns above
# zero, because the sign-off read the worst paths about 0.2 ns slower than the flow's own final report
# (first whole sign-off run). The repair reroutes and extracts again after each round, and may leave a
# net without its detailed wires.
proc repair_routed {} {
  repair_routed_timing -setup_margin 0.25 -hold_margin 0.1 \
    -extract_args [list -ext_model_file $::env(ROUTE_REPAIR_RC_RULES)] \
    -design_args [list -slew_margin 20 -cap_margin 20]
  if {![design_is_routed]} {
    detailed_route {*}$::all_args
  }
}

# Buffer the SRAM inputs that repair after placement moved onto a far driver. A slew buffer beside the pin
# spared such a pin its own buffer at placement, and the repair after the tree then took that buffer away.
source $::env(FLOW_DIR)/sram_pins.tcl
if {[llength $::sram_pin_nets]} {
  source $::env(FLOW_DIR)/padding.tcl
  detailed_placement
  route_again $::sram_pin_nets
}

# Add the diodes ahead of the repair, which counts their load, and repair again where the repair's own
# wires take more. A diode added after the last repair took one net 0.02 ns over the slew limit.
add_diodes
repair_routed
if {[add_diodes]} {
  repair_routed
}
report_worst_slack -max > $::env(REPORTS_DIR)/5_route_repaired.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/5_route_repaired.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/5_route_repaired.rpt
