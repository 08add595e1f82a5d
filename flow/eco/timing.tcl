# Slack of the respin's changed paths, one layout and corner a session

set_thread_count 4
set corner $::env(ECO_TIMING_CORNER)
set label $::env(ECO_TIMING_LABEL)

# Read the corner's libraries, the layout and the functional constraints with the tree built
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach library [lsort [glob -directory $::env(ECO_VIEWS) *.lib]] {
  read_liberty $library
}
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Extract the routed wires with the kit's rules for the corner and its cut resistances in ohms. The
# timer sees the wires only once they are read back from SPEF.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_TIMING_RULES)
set spef [file rootname $::env(ECO_TIMING_OUT)].spef
write_spef $spef
read_spef $spef

# Worst path through each changed point, setup at the slow corner and hold at the fast one
set delay [expr {[string match ss_* $corner] ? "max" : "min"}]
set paths_file [open $::env(ECO_PATHS)]
set out [open $::env(ECO_TIMING_OUT) w]
foreach line [split [read $paths_file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line part before after ends
  set through [expr {$label eq "base" ? $before : $after}]
  set slack "-"
  set start ""
  if {$part eq "read to arr_cancel"} {
    set found [find_timing_paths -from [get_pins $before] -to [get_pins $ends] -path_delay $delay]
  } elseif {$through ne "" && [llength [get_pins -quiet $through]]} {
    set found [find_timing_paths -through [get_pins $through] -to [get_pins $ends] -path_delay $delay]
  } else {
    set found {}
  }
  if {[llength $found]} {
    set path [lindex $found 0]
    set slack [format %.3f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
  }
  puts $out [join [list $label $corner $part $slack $start] "\t"]
  puts "eco timing: $label $corner $part: $slack $start"
}
close $paths_file
close $out
