# Synthesis of the write-verify engine

# Read key=value words and RTL files from the command line
set settings [dict create \
    top       wve \
    lanes     8 \
    threads   8 \
    out       build/synth \
    views     build/views \
    sdc       constraints/wve_func.sdc \
    design    design.json \
    effort    medium \
    hier      0]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        if {![dict exists $settings $key]} { error "synth: unknown setting $key" }
        dict set settings $key $value
    } else {
        lappend sources $word
    }
}
foreach {key value} $settings { set $key $value }

# Take the RTL list from the design description when none is given
if {![llength $sources]} {
    set channel [open $design r]
    set text [read $channel]
    close $channel
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} { error "synth: no file list in $design" }
    set sources [regexp -all -inline {[^\s",]+} $list]
}
if {![llength $sources]} { error "synth: no RTL files" }
puts "synth: $top, NUM_LANES=$lanes, [llength $sources] files, $threads threads"
file mkdir $out

# Libraries: slow corner cells first for the units, the SRAM views last
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
if {[info exists ::env(FLOW_HOME)] && [file exists $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]} {
    flow_source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# Keep probe, power-domain and scan cells out: the layout swaps in scan flops itself
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set_tie_cells -per_port -z_outputs -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4
set_thread_count $threads

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synthesize flat, so that the constraints name the same registers here and in the layout.
# A run with hier=1 keeps the modules apart only to count their cells.
if {$hier} { set_keep_hierarchy -all }

set parameters [expr {$lanes eq "" ? {} : [list -parameter NUM_LANES=$lanes]}]
read_rtl -top $top {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort $effort -stages $out/stages

# Reports
report_results > $out/wve.synth.results.txt
report_cell_usage > $out/wve.synth.stat.txt
report_estimate > $out/wve.synth.estimate.txt
report_checks -path_count 50 > $out/wve.synth.paths.txt
report_memories > $out/wve.synth.memories.txt
write_netlist -flat -paths $out/wve.synth.v

# Count cells by module: logic, registers, clock gates, buffers, ties and macros
set kinds {logic registers clock_gates buffers ties macros}
set counts [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    set module "(top)"
    set parts [split [regsub -all {\[[0-9]+\]} $name {}] ./]
    if {[llength $parts] > 1} {
        set module [lindex $parts 0]
        if {[string match g_* $module] && [llength $parts] > 2} { append module .[lindex $parts 1] }
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macros
    } elseif {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
        set kind clock_gates
    } elseif {[string match *conb* $master]} {
        set kind ties
    } elseif {[get_property $cell is_buffer] || [regexp {__(clk)?buf_|__dlygate|__clkdlybuf|__dlymetal} $master]} {
        set kind buffers
    } elseif {[regexp {__(s?e?df|dl[xr])} $master]} {
        set kind registers
    } else {
        set kind logic
    }
    dict incr counts $module,$kind
    dict incr counts total,$kind
}
set modules [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
set report [open $out/wve.synth.cells.txt w]
puts $report [format "%-24s %9s %9s %9s %9s %9s %9s %11s" module {*}$kinds logic_cells]
foreach module [concat [lsearch -all -inline -not $modules total] total] {
    set row {}
    foreach kind $kinds {
        lappend row [expr {[dict exists $counts $module,$kind] ? [dict get $counts $module,$kind] : 0}]
    }
    lassign $row logic registers clock_gates buffers ties macros
    puts $report [format "%-24s %9d %9d %9d %9d %9d %9d %11d" $module {*}$row [expr {$logic + $registers + $clock_gates + $macros}]]
}
close $report
puts "synth: cell counts in $out/wve.synth.cells.txt"
