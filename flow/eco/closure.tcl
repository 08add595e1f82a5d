# Respin timing and slew at one corner, from the routed wires

set_thread_count 4
set corner $::env(ECO_TIMING_CORNER)
set out $::env(ECO_TIMING_OUT)
file mkdir $out

# Read the corner's libraries, the layout and the functional constraints with the tree built
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach library [lsort [glob -directory $::env(ECO_VIEWS) *.lib]] {
  read_liberty $library
}
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Extract with the kit's rules and its cut resistances in ohms
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_TIMING_RULES)
write_spef $out/$corner.spef
read_spef $out/$corner.spef

# Worst paths and the slew and capacitance limits, SRAM pins aside
set delay [expr {[string match ss_* $corner] ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/$corner.paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out/$corner.limits.rpt

# Count the misses, SRAM pins aside, since their 0.04 ns limit is waived for the whole design, and list
# their nets for the repair
set misses 0
set worst 0.0
set nets [dict create]
set report [open $out/$corner.limits.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]
      && ![string match *u_macro/* $pin]} {
    incr misses
    set worst [expr {min($worst, $slack)}]
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}
close $report
set repair [open $out/$corner.repair.txt w]
puts -nonewline $repair [join [lsort [dict keys $nets]] "\n"]
close $repair
set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
puts [format "eco closure: %s worst %s slack %s ns, %d limit misses off the SRAM pins on %d nets, worst %.3f" \
  $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $misses [dict size $nets] $worst]

# Worst slack through each lane's gating, with its path
set lane_drivers [dict create]
foreach net [get_nets -quiet eco_lane*] {
  if {[regexp {^eco_lane(\d+)_(replay\d+(_n)?|late_n\d*)$} [get_full_name $net] -> lane]} {
    dict lappend lane_drivers $lane {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
  }
}
set lane_report [open $out/$corner.lanes.rpt w]
close $lane_report
foreach lane [lsort -integer [dict keys $lane_drivers]] {
  set drivers [dict get $lane_drivers $lane]
  report_checks -path_delay $delay -through $drivers -fields {slew cap fanout} >> $out/$corner.lanes.rpt
  set paths [find_timing_paths -path_delay $delay -through $drivers -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  set start [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] startpoint]] : ""}]
  puts "eco closure: lane $lane $slack $start"
}
