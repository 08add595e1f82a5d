# Design queries for the layout hooks

proc line_buffer_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"
        && [regexp {lbuf.*?(\d+)} [$inst getName] -> word]} {
      lappend found [list $word $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 920 "No port $name"
  }
  return [lmap item [lsort -integer -index 0 $bits] { lindex $item 1 }]
}

proc line_buffer_row_width {} {
  set master [[lindex [line_buffer_macros] 0] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rotated_width [expr {double([$master getHeight]) / $dbu}]
  return [expr {8 * $rotated_width + 4 * $::env(MACRO_DATA_CHANNEL) + 3 * $::env(MACRO_NARROW_GAP)}]
}

proc north_west_pins {} {
  return {br_wr_valid br_wr_ready br_wr_last br_wr_addr br_wr_data
    br_rd_valid br_rd_ready br_rd_addr br_rsp_valid br_rsp_last br_rsp_data
    arr_cmd_valid arr_cmd arr_bank arr_row arr_beat arr_set_amp arr_reset_amp arr_cancel arr_cancel_bank
    arr_bank_busy arr_rvalid}
}

proc is_buffer_master {master} {
  return [regexp {__(clk)?(buf|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_\d+$} [$master getName]]
}

# Trace a clock pin back through clock gates, buffers and inverters to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || (![is_buffer_master [$inst getMaster]] && ![regexp {__(clk)?inv|sdlclkp|dlclkp} [[$inst getMaster] getName]])} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follow a port's net through a chain of single buffers
proc port_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer_master [$inst getMaster]]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Domain reset: the net that drives most of the domain's reset pins, traced back through buffers
proc domain_reset_net {port} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set reset [$inst findITerm RESET_B]
    set clock [$inst findITerm CLK]
    if {$reset eq "NULL" || $clock eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    if {[clock_port $clock] eq $port} {
      dict incr counts [[$reset getNet] getName]
    }
  }
  set best ""
  set best_count 0
  dict for {name count} $counts {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "No reset net found for $port"
  }
  set net [[ord::get_db_block] findNet $best]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Core width that puts the region tables and the log in a column beside the row
proc width_budget {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row_macros [line_buffer_macros]
  set column_width 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $row_macros $inst] < 0} {
      set column_width [expr {max($column_width, double([$master getWidth]) / $dbu)}]
    }
  }
  return [list $column_width [expr {$column_width + $::env(MACRO_DATA_CHANNEL) + [line_buffer_row_width]}]]
}
