# Pre-placement timing of the synthesized netlist

# Settings from the environment, since the command line takes no script arguments
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set netlist [setting TIMING_NETLIST build/synth/wve.synth.v]
set sdc [setting TIMING_SDC constraints/wve_func.sdc]
set out [setting TIMING_OUT build/synth/timing]
set top [setting TIMING_TOP wve]
set views [setting TIMING_VIEWS build/views]
file mkdir $out
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# Slow corner
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [glob $views/*.lef] { read_lef $lef }
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $views/*.lib] { read_liberty $lib }
read_verilog $netlist
link_design $top
read_sdc $sdc
set mode [file rootname [file tail $sdc]]
check_setup -verbose > $out/$mode.check_setup.txt

# Buffer the nets that synthesis leaves to layout, without wires, so that fan-out alone does not set the paths
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
repair_design -pre_placement

# Time the cells with ideal clocks; wires are not known yet
puts "timing: $mode at ss_100C_1v60, ideal clocks, no wires"
report_checks -path_delay max -group_path_count 20 -format end > $out/$mode.setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/$mode.setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/$mode.hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$mode.electrical.txt

# Summary
set summary $out/$mode.summary.txt
report_checks -path_delay max -group_path_count 1 -format end > $summary
report_checks -path_delay min -group_path_count 1 -format end >> $summary
report_tns -max -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
foreach clock [all_clocks] {
    set name [get_name $clock]
    set count [llength [all_registers -clock $name -edge_triggered]]
    puts "timing: $name, period [get_property $clock period] ns, $count registers"
}
puts [exec cat $summary]
