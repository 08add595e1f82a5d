# SRAM clock pins against their registers

source $::env(FLOW_DIR)/clock_query.tcl

# Return the clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3} {
    return {}
  }
  return [expr {($late + $early) / 2}]
}

# Return the clock pins of the registers among the cells of timing pins
proc clock_register_pins {pins} {
  set clock_pins {}
  foreach cell [lsort -unique [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]] {
    foreach pin [get_pins -quiet $cell/*] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

# Delay each port-0 clock pin that the tree reaches early, one buffer at a time, until it lies within
# CLOCK_SRAM_ALIGN of the mean arrival of the registers on its inputs and read data
set align [clock_setting CLOCK_SRAM_ALIGN 0.05]
set delay_cell [clock_setting CLOCK_SRAM_DELAY_CELL sky130_fd_sc_hd__clkbuf_2]
set added 0
foreach macro [get_cells -filter "is_memory"] {
  set clock_pin [get_pins -quiet [get_full_name $macro]/clk0]
  if {$clock_pin eq ""} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(addr0|din0|wmask0|csb0|web0)(\[|$)} $name]} {
      lappend inputs $pin
    } elseif {[regexp {^dout0(\[|$)} $name]} {
      lappend outputs $pin
    }
  }
  set registers [clock_register_pins [concat [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]]
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $registers {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set sram [clock_arrival $clock_pin]
    if {![llength $arrivals] || $sram eq ""} {
      break
    }
    set offset [expr {$sram - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Clock SRAM %s: %+.3f ns against %d registers" [get_full_name $macro] $offset [llength $arrivals]]
    if {$offset >= -$align} {
      break
    }
    set inst [sta::sta_to_db_inst $macro]
    lassign [clock_pin_xy [$inst findITerm clk0]] x y
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] -location [list $x $y] \
      -buffer_name clk_sram_delay -net_name clk_sram_delay]
    set_dont_touch $buffer
    incr added
  }
}
puts "Clock SRAM: $added delay buffers"
detailed_placement
