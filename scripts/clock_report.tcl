# Clock tree report

set failures {}
proc fail {item detail} {
  lappend ::failures $item
  puts "FAIL $item: $detail"
}
proc stop {item detail} {
  fail $item $detail
  finish
}

# Close the table file and leave with the verdict
proc finish {} {
  if {[info exists ::table]} {
    foreach item $::failures {
      puts $::table "# FAIL $::mode $::corner $item"
    }
    close $::table
  }
  if {[llength $::failures]} {
    puts "clock report: [llength $::failures] failed: [join [lsort -unique $::failures] {, }]"
    exit 1
  }
  puts "clock report: passed"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop input "$name is not set"
  }
  return $::env($name)
}
proc existing {item path} {
  if {![file isfile $path]} {
    stop $item "$path is missing"
  }
  return $path
}

# Open the table
set mode [setting CLOCK_MODE]
set corner [setting CLOCK_CORNER]
set table_path [setting CLOCK_TABLE]
file mkdir [file dirname $table_path]
set new_table [expr {![file exists $table_path] || [file size $table_path] == 0}]
set table [open $table_path a]
set columns {mode corner clock kind pins min_ns mean_ns max_ns skew_ns slew_ns limit_ns over worst_slew_pin}
set row_format "%-6s %-13s %-5s %-9s %6s %7s %7s %7s %7s %7s %7s %5s  %s"
if {$new_table} {
  puts $table "# Clock insertion delay, skew and slew on the final layout, midway between early and late arrival"
  puts $table [format $row_format {*}$columns]
}
puts [format $row_format {*}$columns]

# Find the inputs of the session
set design [existing input [setting CLOCK_DESIGN]]
set sdc [existing input [setting CLOCK_SDC]]
set cell_liberty [existing liberty [file join [setting PDK_ROOT] sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]]
set sram_liberty [lsort [glob -nocomplain -directory [setting CLOCK_VIEWS] *.lib]]
if {![llength $sram_liberty]} {
  stop liberty "no SRAM Liberty in $::env(CLOCK_VIEWS)"
}
set spef [existing parasitics [file join [setting CLOCK_SPEF_DIR] $corner.spef]]

# Load one corner and the layout
if {[catch {
  read_liberty $cell_liberty
  foreach path $sram_liberty {
    read_liberty $path
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef [setting CLOCK_LEFS] {
      read_lef [existing input $lef]
    }
    read_def $design
  }
} message]} {
  stop layout $message
}
puts "Timing $design in mode $mode at $corner"

# Read the constraints with the tree built, so the clocks are propagated
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  stop constraints "$sdc: $message"
}
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  puts "Applying $::env(CLOCK_EDIT)"
  if {[catch {source [existing input $::env(CLOCK_EDIT)]} message]} {
    stop input "$::env(CLOCK_EDIT): $message"
  }
}

# Read the parasitics after the constraints, since a port load set after them is timed wrongly
if {[catch {read_spef $spef} message]} {
  stop parasitics "$spef: $message"
}

# Read the clocks and slew limits back from the loaded constraints
set written [file rootname $table_path].$mode.$corner.sdc
write_sdc $written
set stream [open $written r]
set constraint_lines [split [read $stream] "\n"]
close $stream
set edges [dict create]
set limits {}
foreach line $constraint_lines {
  if {[regexp {^create_clock\s} $line]} {
    if {![regexp {\-name\s+(\S+)} $line -> name]} {
      stop constraints "unparsed clock: $line"
    }
    set rise 0.0
    regexp {\-waveform\s+\{([0-9.eE+-]+)} $line -> rise
    dict set edges $name $rise
  } elseif {[regexp {^set_max_transition\s} $line]} {
    if {![regexp {^set_max_transition\s+((?:-\S+\s+)*)([0-9.eE+-]+)\s+\[(.*)\]\s*$} $line -> options value object]
        || ![string is double -strict $value]} {
      stop constraints "unparsed slew limit: $line"
    }
    set path_kind both
    foreach option $options {
      switch -- $option {
        -clock_path { set path_kind clock }
        -data_path { set path_kind data }
        -rise - -fall {}
        default { stop constraints "unparsed slew limit option $option: $line" }
      }
    }
    lappend limits [list $path_kind $value $object]
  }
}
if {![dict size $edges]} {
  stop clocks "the constraints create no clock"
}
puts "Slew limits in the constraints: [llength $limits]"

# Collect limits on clock paths: design, clock, port and pin, rise and fall alike
set design_limit {}
set clock_limits [dict create]
set pin_limits [dict create]
foreach entry $limits {
  lassign $entry path_kind value object
  if {$path_kind eq "data"} {
    continue
  }
  if {$object eq "current_design"} {
    lappend design_limit $value
  } elseif {[regexp {^get_clocks\s} $object]} {
    foreach clock [eval $object] {
      dict lappend clock_limits [get_name $clock] $value
    }
  } elseif {[regexp {^get_(ports|pins)\s} $object]} {
    foreach pin [eval $object] {
      dict lappend pin_limits [get_full_name $pin] $value
    }
  } else {
    stop constraints "unparsed slew limit object: $object"
  }
}

# Find drivers that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
set listed 0
set announced 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    incr announced $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
    incr listed
  } elseif {[string trim $line] ne ""} {
    stop parasitics "unparsed annotation line: $line"
  }
}
if {$listed != $announced} {
  stop parasitics "annotation report lists $listed of $announced drivers"
}

# Trace a clock from its source through buffers, inverters and clock gates, counting inversions
proc trace_clock {clock} {
  set network {}
  set nets {}
  set drivers {}
  set registers {}
  set macros {}
  set others {}
  set pending {}
  foreach source [get_property $clock sources] {
    lappend network $source
    lappend drivers $source
    set source_net [get_nets -quiet -of_objects $source]
    # Take the port's net by name where the timer gives no net for a top-level pin
    if {$source_net in {"" NULL}} {
      set source_net [get_nets -quiet [get_full_name $source]]
    }
    lappend pending [list $source_net 0]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    lappend nets $net
    foreach pin [get_pins -of_objects $net] {
      lappend network $pin
      if {[get_property $pin direction] ne "input"} {
        lappend drivers $pin
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} {
        set next [expr {$inverted ^ [get_property $inst is_inverter]}]
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend pending [list [get_nets -quiet -of_objects $output] $next]
        }
      } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        lappend macros [list $pin $inverted]
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers [list $pin $inverted]
      } else {
        lappend others $pin
      }
    }
  }
  return [list $network $nets $drivers $registers $macros $others]
}

# Return the early and late insertion delay of the clock's rising edge at a sink
proc insertion_delay {pin inverted edge} {
  set side [expr {$inverted ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$side]
  set late [get_property $pin arrival_max_$side]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

proc statistics {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# Report each clock, and fail on any error of the timer
if {[catch {
  foreach name [lsort [dict keys $edges]] {
    set clock [get_clocks $name]
    if {![get_property $clock is_propagated]} {
      fail "$name propagation" "the clock is ideal after the constraints"
    }
    lassign [trace_clock $clock] network nets drivers registers macros others
    set inverted_sinks 0
    foreach sink [concat $registers $macros] {
      incr inverted_sinks [lindex $sink 1]
    }
    puts "-- $name: [llength $network] network pins, [llength $registers] register and [llength $macros] SRAM clock pins\
      ($inverted_sinks inverted), [llength $others] other loads"
    if {![llength $registers]} {
      fail "$name sinks" "no register clock pins reached"
    }

    # Compare the traced sinks with the timer's registers of the clock
    set traced [dict create]
    foreach sink [concat $registers $macros] {
      dict set traced [get_full_name [lindex $sink 0]] 1
    }
    set timer_pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set untraced {}
    foreach pin $timer_pins {
      if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]
          || [get_property [get_cells -of_objects $pin] is_clock_gate]} {
        continue
      }
      if {![dict exists $traced [get_full_name $pin]]} {
        lappend untraced [get_full_name $pin]
      }
    }
    if {[llength $untraced]} {
      fail "$name sinks" "[llength $untraced] clock pins that the timer clocks by $name are off the traced tree: [lrange $untraced 0 4]"
    }

    # Check that every clock net is annotated
    # A clock gate's output is missing from the timer's list of unannotated drivers, so each net's wire
    # capacitance is checked as well.
    set bare_drivers {}
    foreach pin $drivers {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        lappend bare_drivers [get_full_name $pin]
      }
    }
    set bare_nets {}
    foreach net $nets {
      with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
      if {![regexp {Wire capacitance:\s*([0-9.eE+-]+)} $text -> wire] || !($wire > 0.0)} {
        lappend bare_nets [get_full_name $net]
      }
    }
    if {[llength $bare_drivers] || [llength $bare_nets]} {
      fail "$name parasitics" "[llength $bare_drivers] of [llength $drivers] drivers unannotated, [llength $bare_nets] of [llength $nets] nets without wire capacitance: [lrange [concat $bare_drivers $bare_nets] 0 4]"
    } else {
      puts "$name parasitics: all [llength $nets] clock nets annotated"
    }

    # Measure insertion delay at the sinks
    set edge [dict get $edges $name]
    foreach kind {registers macros} {
      set delays {}
      set missing {}
      foreach sink [set $kind] {
        lassign $sink pin inverted
        set arrival [insertion_delay $pin $inverted $edge]
        if {![llength $arrival]} {
          lappend missing [get_full_name $pin]
          continue
        }
        lappend delays [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      }
      if {[llength $missing]} {
        fail "$name arrival" "[llength $missing] $kind without a clock arrival: [lrange $missing 0 4]"
      }
      set measured($kind) {- - - -}
      if {[llength $delays]} {
        set measured($kind) [statistics $delays]
      }
    }

    # Check the slew at every pin of the network
    set base_limit [tcl::mathfunc::min 1e9 {*}$design_limit]
    if {[dict exists $clock_limits $name]} {
      set base_limit [tcl::mathfunc::min $base_limit {*}[dict get $clock_limits $name]]
    }
    if {$base_limit >= 1e9} {
      fail "$name slew limit" "the constraints set no slew limit for clock paths"
    }
    set groups [dict create]
    foreach kind {registers macros} {
      foreach sink [set $kind] {
        dict set groups [get_full_name [lindex $sink 0]] $kind
      }
    }
    foreach group {registers macros tree} {
      set worst($group) {- - -}
      set over_count($group) 0
    }
    set over {}
    foreach pin $network {
      set pin_name [get_full_name $pin]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "$name slew" "no slew at $pin_name"
        continue
      }
      set limit $base_limit
      if {[dict exists $pin_limits $pin_name]} {
        set limit [tcl::mathfunc::min $limit {*}[dict get $pin_limits $pin_name]]
      }
      set group [expr {[dict exists $groups $pin_name] ? [dict get $groups $pin_name] : "tree"}]
      if {$slew > $limit} {
        lappend over "$pin_name [format %.3f $slew]"
        incr over_count($group)
      }
      if {[lindex $worst($group) 0] eq "-" || $slew > [lindex $worst($group) 0]} {
        set worst($group) [list $slew $limit $pin_name]
      }
    }
    if {[llength $over]} {
      fail "$name slew" "[llength $over] of [llength $network] clock pins over the limit: [lrange $over 0 4]"
    }

    # Print and write the rows
    set measured(tree) {- - - -}
    set pin_count(registers) [llength $registers]
    set pin_count(macros) [llength $macros]
    set pin_count(tree) [expr {[llength $network] - $pin_count(registers) - $pin_count(macros)}]
    foreach {group label} {registers register macros sram tree tree} {
      set values [list $mode $corner $name $label $pin_count($group)]
      foreach value [concat $measured($group) [lrange $worst($group) 0 1]] {
        if {[string is double -strict $value]} {
          set value [format %.3f $value]
        }
        lappend values $value
      }
      lappend values $over_count($group) [lindex $worst($group) 2]
      set row [format $row_format {*}$values]
      puts $row
      puts $table $row
    }
  }
} message]} {
  puts $::errorInfo
  fail report $message
}

finish
