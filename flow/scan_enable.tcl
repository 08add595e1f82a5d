# Scan enable free for repair

# Free the scan enable from the constraints' case analysis, so that repair sees the slew on its buffer tree
# and the hold of the shift paths. Held at 0, the enable's tree gets no slew at all from the timer.
unset_case_analysis [get_ports scan_en]

# Once the tree is built, give the enable the shift mode's minimum external delay of 0 ns against both
# clocks, so that repair buffers the branches whose change would reach a scan flop or clock gate inside
# its hold window. The functional clocks time no setup from it; the shift mode does, with its 10 ns budget.
# Later stages read these delays from the SDC that this stage writes.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[info commands at_mean_arrival] eq ""} {
    error "scan_enable: at_mean_arrival is not defined; read the project's SDC first"
  }
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival hclk] -min 0.0 -add_delay [get_ports scan_en]
}
