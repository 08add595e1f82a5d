# Clock tree levels

set failures {}
proc fail {item detail} {
  lappend ::failures $item
  puts "FAIL $item: $detail"
}
proc stop {item detail} {
  fail $item $detail
  finish
}
proc finish {} {
  if {[llength $::failures]} {
    puts "clock levels: [llength $::failures] failed: [join [lsort -unique $::failures] {, }]"
    exit 1
  }
  puts "clock levels: passed"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop input "$name is not set"
  }
  return $::env($name)
}
proc existing {path} {
  if {![file isfile $path]} {
    stop input "$path is missing"
  }
  return $path
}

# Find the inputs
set design [existing [setting CLOCK_DESIGN]]
set corner [setting CLOCK_CORNER]
set cell_liberty [existing [file join [setting PDK_ROOT] sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]]
set sram_liberty [lsort [glob -nocomplain -directory [setting CLOCK_VIEWS] *.lib]]
if {![llength $sram_liberty]} {
  stop input "no SRAM Liberty in $::env(CLOCK_VIEWS)"
}
set ports [setting CLOCK_PORTS]
set span 100.0
if {[info exists ::env(CLOCK_REPEATER_SPAN)] && $::env(CLOCK_REPEATER_SPAN) ne ""} {
  set span $::env(CLOCK_REPEATER_SPAN)
  if {![string is double -strict $span] || $span <= 0} {
    stop input "CLOCK_REPEATER_SPAN is no distance in um: $span"
  }
}

# Load the layout
if {[catch {
  read_liberty $cell_liberty
  foreach path $sram_liberty {
    read_liberty $path
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef [setting CLOCK_LEFS] {
      read_lef [existing $lef]
    }
    read_def $design
  }
} message]} {
  stop layout $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Clock levels of $design"
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  puts "Applying $::env(CLOCK_EDIT)"
  if {[catch {source [existing $::env(CLOCK_EDIT)]} message]} {
    stop input "$::env(CLOCK_EDIT): $message"
  }
}

# Sort a master into buffer, inverter, gate or sink by its Liberty cell
set kinds [dict create]
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set kind sink
    if {![$master isBlock]} {
      set cell [sta::find_instance [$inst getName]]
      if {$cell eq "NULL" || $cell eq ""} {
        stop layout "[$inst getName] is not in the timing graph"
      }
      set liberty_cell [get_property $cell liberty_cell]
      if {$liberty_cell eq "" || $liberty_cell eq "NULL"} {
        stop liberty "$name has no Liberty cell"
      }
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
      }
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc sink_type {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]} {
    return register
  }
  return other
}

proc range_text {values} {
  if {![llength $values]} {
    return -
  }
  set sorted [lsort -integer $values]
  return "[lindex $sorted 0] to [lindex $sorted end]"
}

proc histogram {values} {
  set counts [dict create]
  foreach value [lsort -integer $values] {
    dict incr counts $value
  }
  set text {}
  dict for {value count} $counts {
    lappend text "$value:$count"
  }
  return [join $text " "]
}

# Optional table of every tree cell, for closer study
set cell_table ""
if {[info exists ::env(CLOCK_LEVELS_CELLS)] && $::env(CLOCK_LEVELS_CELLS) ne ""} {
  set cell_table [open $::env(CLOCK_LEVELS_CELLS) w]
  puts $cell_table "clock level kind master fanout tree_loads sink_loads farthest_um x_um y_um name driver"
}

set level_format "%5s %6s %7s %9s %5s %6s %6s %7s %6s %9s"
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail $port "no port $port with a net in the layout"
    continue
  }

  # Walk the tree from the port, a level at a time
  set front [list [list [$bterm getNet] 0 0 0 0 $port]]
  set seen [dict create]
  set sinks {}
  array unset level_cells
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net level gate_level path_delays path_repeaters driver
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind eq "sink"} {
          lappend sinks [list [sink_type $iterm] $level $gate_level $path_delays $path_repeaters]
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          stop tree "$port reaches [$inst getName] twice"
        }
        dict set seen [$inst getName] 1
        set out [output_net $inst]
        set cell_level [expr {$level + 1}]
        set cell_gate_level [expr {$kind eq "gate" ? $cell_level : $gate_level}]

        # Count the cell's loads and the farthest of them
        lassign [center $inst] x y
        set fanout 0
        set tree_loads 0
        set farthest 0.0
        if {$out ne "NULL"} {
          foreach load [loads $out] {
            incr fanout
            if {[cell_kind [$load getInst]] ne "sink"} {
              incr tree_loads
            }
            lassign [center [$load getInst]] load_x load_y
            set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
          }
        }
        set cell_delays $path_delays
        set cell_repeaters $path_repeaters
        if {$kind ne "gate" && $fanout == 1} {
          if {$farthest <= $::span} {
            incr cell_delays
          } else {
            incr cell_repeaters
          }
        }
        if {$out ne "NULL"} {
          lappend next [list $out $cell_level $cell_gate_level $cell_delays $cell_repeaters [$inst getName]]
        }
        lappend level_cells($cell_level) [list $kind $fanout $tree_loads $farthest]
        if {$cell_table ne ""} {
          puts $cell_table [format "%s %d %s %s %d %d %d %.1f %.1f %.1f %s %s" $port $cell_level $kind \
            [[$inst getMaster] getName] $fanout $tree_loads [expr {$fanout - $tree_loads}] $farthest $x $y \
            [$inst getName] $driver]
        }
      }
    }
    set front $next
  }
  if {![llength $sinks]} {
    fail $port "$port reaches no register or macro"
    continue
  }

  # Stages from the port to each sink: direct, gated (above and below the gate) and macros
  set all {}
  set direct {}
  set above {}
  set below {}
  set macros {}
  set others 0
  set delays {}
  set repeats {}
  foreach sink $sinks {
    lassign $sink type level gate_level path_delays path_repeaters
    lappend all $level
    lappend delays $path_delays
    lappend repeats $path_repeaters
    if {$type eq "macro"} {
      lappend macros $level
    } elseif {$type eq "other"} {
      incr others
    } elseif {$gate_level} {
      lappend above [expr {$gate_level - 1}]
      lappend below [expr {$level - $gate_level}]
    } else {
      lappend direct $level
    }
  }
  puts "$port: [llength $sinks] sinks, stages [range_text $all]"
  puts "$port: sinks by stages [histogram $all]"
  puts "$port: [llength $direct] registers clocked directly, stages [range_text $direct]"
  puts "$port: [llength $above] gated registers, stages above the gate [range_text $above], below it [range_text $below]"
  puts "$port: [llength $macros] macro clock pins, stages [range_text $macros]"
  puts "$port: sinks by delay cells on their way [histogram $delays]"
  puts "$port: sinks by repeaters on their way [histogram $repeats]"
  if {$others} {
    puts "$port: $others loads that are neither register clock pins nor macros"
  }

  # Cells per level; a cell with one load within the span adds delay, one with a farther load repeats a wire
  puts [format $level_format level cells buffers inverters gates loads sinks fanout delay repeaters]
  set cells 0
  set delay_cells 0
  set repeaters 0
  foreach level [lsort -integer [array names level_cells]] {
    set count(buffer) 0
    set count(inverter) 0
    set count(gate) 0
    set level_loads 0
    set level_sinks 0
    set level_delay 0
    set level_repeaters 0
    foreach cell $level_cells($level) {
      lassign $cell kind fanout tree_loads farthest
      incr count($kind)
      incr level_loads $fanout
      incr level_sinks [expr {$fanout - $tree_loads}]
      if {$kind ne "gate" && $fanout == 1} {
        if {$farthest <= $span} {
          incr level_delay
        } else {
          incr level_repeaters
        }
      }
    }
    set level_count [llength $level_cells($level)]
    puts [format $level_format $level $level_count $count(buffer) $count(inverter) $count(gate) $level_loads $level_sinks \
      [format %.1f [expr {double($level_loads) / $level_count}]] $level_delay $level_repeaters]
    incr cells [expr {$count(buffer) + $count(inverter)}]
    incr delay_cells $level_delay
    incr repeaters $level_repeaters
  }
  puts "$port: $cells buffers and inverters, $delay_cells of them add delay (one load within $span um),\
    $repeaters repeat a wire (one load farther)"
}
if {$cell_table ne ""} {
  close $cell_table
}
finish
