# Clock network queries for the clock tree hooks

proc clock_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc clock_is_gate {inst} {
  return [get_property [sta::db_inst_to_sta $inst] is_clock_gate]
}

proc clock_gate_output {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock gates driven straight from the clk port
proc clock_gate_insts {} {
  set gates {}
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [clock_loads $port_net] {
    if {[clock_is_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

proc clock_quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# Clock regions over the clk registers: a power of two in each direction, the spans close to CLOCK_REGION_SPAN
proc clock_grid {} {
  if {[info exists ::clock_grid]} {
    return $::clock_grid
  }
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set xs {}
  set ys {}
  foreach iterm [clock_loads $port_net] {
    set inst [$iterm getInst]
    set sinks [list $iterm]
    if {[clock_is_gate $inst]} {
      set sinks [clock_loads [[clock_gate_output $inst] getNet]]
    }
    foreach sink $sinks {
      lassign [clock_pin_xy $sink] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x0 [clock_quantile $xs 0.01]
  set x1 [clock_quantile $xs 0.99]
  set y0 [clock_quantile $ys 0.01]
  set y1 [clock_quantile $ys 0.99]
  set span [clock_setting CLOCK_REGION_SPAN 540]
  set columns [expr {1 << int(max(0, ceil(log(($x1 - $x0) / $span) / log(2))))}]
  set rows [expr {1 << int(max(0, ceil(log(($y1 - $y0) / $span) / log(2))))}]
  set ::clock_grid [dict create x0 $x0 y0 $y0 columns $columns rows $rows \
    pitch_x [expr {($x1 - $x0) / $columns}] pitch_y [expr {($y1 - $y0) / $rows}]]
  puts [format "Clock regions: %d x %d over %.0f..%.0f x %.0f..%.0f um, %d clk pins" $columns $rows $x0 $x1 $y0 $y1 [llength $xs]]
  return $::clock_grid
}

proc clock_region {x y} {
  set grid [clock_grid]
  set column [expr {int(($x - [dict get $grid x0]) / [dict get $grid pitch_x])}]
  set row [expr {int(($y - [dict get $grid y0]) / [dict get $grid pitch_y])}]
  set column [expr {min([dict get $grid columns] - 1, max(0, $column))}]
  set row [expr {min([dict get $grid rows] - 1, max(0, $row))}]
  return "$column,$row"
}
