# Netlist walks for the respin

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_fail {detail} {
  puts "FAIL $detail"
  exit 1
}

# Registers by their RTL names, which synthesis keeps on the instances
proc collect_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    if {[string first "\$" $name] > 0 && [$inst findITerm CLK] ne "NULL"} {
      dict set registers [regsub {\$[A-Za-z0-9_]*$} $name {}] $inst
    }
  }
  return $registers
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    eco_fail "no register $name in the netlist"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[plain [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The database's own name, which timing commands take
proc db_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SCD SCE}}]
}

# Buffers give 1, inverters -1, other cells 0
proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clkinv|inv)[a-z]*_\d+$} $master]} {
    return -1
  }
  if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_\d+$} $master]} {
    return 1
  }
  return 0
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

# Walk back through buffers and inverters to the first logic output, counting inversions
proc logic_source {net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver $net]
    if {$source eq "" || [buffer_kind [$source getInst]] == 0} {
      break
    }
    set parity [expr {$parity ^ ([buffer_kind [$source getInst]] < 0)}]
    set net [pin_net [$source getInst] A]
  }
  return [list $net $parity]
}

# Nets that carry the signal of a net without inversion, its source and the buffered copies
proc same_signal {net} {
  lassign [logic_source $net] start parity
  set group {}
  set pending [list [list $start 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inverted
    if {$inverted == $parity} {
      lappend group $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [buffer_kind $inst] != 0 && [output_pin $inst] ne ""
          && [[output_pin $inst] getNet] ne "NULL"} {
        lappend pending [list [[output_pin $inst] getNet] [expr {$inverted ^ ([buffer_kind $inst] < 0)}]]
      }
    }
  }
  return $group
}

# Register and macro pins that logic from a net reaches, scan pins aside
proc cone_ends {net {limit 16}} {
  set ends [dict create]
  set seen [dict create]
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current level
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [is_scan_pin $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_endpoint $inst] || $level >= $limit} {
        dict set ends [db_pin $iterm] $inst
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return $ends
}

# Locations in um
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc nearest_span {xy points} {
  set best 1e9
  foreach point $points {
    set best [expr {min($best, [distance $xy $point])}]
  }
  return $best
}

proc net_points {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend points [pin_xy $iterm]
    }
  }
  return $points
}

# The net of a group with a pin nearest to a place
proc nearest_net {nets xy} {
  set best ""
  set best_span 1e9
  foreach net $nets {
    set span [nearest_span $xy [net_points [list $net]]]
    if {$span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  return $best
}

# Truth tables as integers, one bit per input combination, from the Liberty functions
proc function_of {master pin} {
  set key $master/$pin
  if {![info exists ::functions($key)]} {
    set ::functions($key) ""
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin ne ""} {
      set text [$lib_pin function]
      if {$text ne "" && ![regexp {IQ} $text]} {
        set text [string map {! ~ * & + | ^ ^} $text]
        regsub -all {\m1\M} $text {$mask} text
        regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$input(\1)} text
        set ::functions($key) $text
      }
    }
  }
  return $::functions($key)
}

proc use_variables {nets} {
  array unset ::memo
  set size [expr {1 << [llength $nets]}]
  set ::mask [expr {(1 << $size) - 1}]
  set ::stops [dict create]
  set index 0
  foreach net $nets {
    set block [expr {1 << $index}]
    set value [expr {((1 << $block) - 1) << $block}]
    for {set width [expr {2 * $block}]} {$width < $size} {incr width $width} {
      set value [expr {$value | ($value << $width)}]
    }
    dict set ::stops [$net getName] $value
    incr index
  }
}

proc signal_table {net {depth 0}} {
  set name [$net getName]
  if {[dict exists $::stops $name]} {
    return [dict get $::stops $name]
  }
  if {[info exists ::memo($name)]} {
    return $::memo($name)
  }
  set result -1
  set source [driver $net]
  if {$source ne "" && $depth < 48 && ![is_endpoint [$source getInst]]} {
    set inst [$source getInst]
    set function [function_of [[$inst getMaster] getName] [[$source getMTerm] getName]]
    if {$function ne ""} {
      set known 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set value [signal_table [$iterm getNet] [expr {$depth + 1}]]
          if {$value < 0} {
            set known 0
            break
          }
          set input([[$iterm getMTerm] getName]) $value
        }
      }
      set mask $::mask
      if {$known && [catch {expr "($function) & \$mask"} value] == 0} {
        set result $value
      }
    }
  }
  set ::memo($name) $result
  return $result
}

# Table of a function of integer fields a, b, c, given by their widths from bit 0 up
proc expected_table {widths expression} {
  set lambda [list [lrange {a b c} 0 [expr {[llength $widths] - 1}]] "expr {$expression}"]
  set total [tcl::mathop::+ {*}$widths]
  set table 0
  for {set combination 0} {$combination < (1 << $total)} {incr combination} {
    set values {}
    set shift 0
    foreach width $widths {
      lappend values [expr {($combination >> $shift) & ((1 << $width) - 1)}]
      incr shift $width
    }
    if {[apply $lambda {*}$values]} {
      set table [expr {$table | (1 << $combination)}]
    }
  }
  return $table
}

proc cone_nets {net depth} {
  set found [list $net]
  set source [driver $net]
  if {$depth > 0 && $source ne "" && ![is_endpoint [$source getInst]]} {
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
