# Repair buffers by the net they repair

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
    puts "repair nets: [llength $::failures] failed: [join [lsort -unique $::failures] {, }]"
    exit 1
  }
  puts "repair nets: passed"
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
set design [existing [setting REPAIR_DESIGN]]
set power_path [existing [setting REPAIR_POWER]]
set corner [setting REPAIR_CORNER]
set cell_liberty [existing [file join [setting PDK_ROOT] sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]]
set sram_liberty [lsort [glob -nocomplain -directory [setting REPAIR_VIEWS] *.lib]]
if {![llength $sram_liberty]} {
  stop input "no SRAM Liberty in $::env(REPAIR_VIEWS)"
}
set table_path [setting REPAIR_TABLE]
set prefixes {rebuffer load_slew max_cap}
if {[info exists ::env(REPAIR_PREFIXES)] && $::env(REPAIR_PREFIXES) ne ""} {
  set prefixes $::env(REPAIR_PREFIXES)
}
set shown 25
if {[info exists ::env(REPAIR_SHOWN)] && $::env(REPAIR_SHOWN) ne ""} {
  set shown $::env(REPAIR_SHOWN)
  if {![string is integer -strict $shown] || $shown < 0} {
    stop input "REPAIR_SHOWN is no count: $shown"
  }
}
set repair_pattern "^([join $prefixes |])\[0-9\]+$"

# Buffers of other steps that the loads are traced through
set through_pattern {^(hold|sram_pin_buffer|clk_sram_delay)[0-9]+$}

# Load the layout
if {[catch {
  read_liberty $cell_liberty
  foreach path $sram_liberty {
    read_liberty $path
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef [setting REPAIR_LEFS] {
      read_lef [existing $lef]
    }
    read_def $design
  }
} message]} {
  stop layout $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Repair nets of $design"
if {[info exists ::env(REPAIR_EDIT)] && $::env(REPAIR_EDIT) ne ""} {
  puts "Applying $::env(REPAIR_EDIT)"
  if {[catch {source [existing $::env(REPAIR_EDIT)]} message]} {
    stop input "$::env(REPAIR_EDIT): $message"
  }
}

# Read the power of every instance
set stream [open $power_path r]
set header [gets $stream]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  stop power "$power_path has an unknown header: $header"
}
set power [dict create]
set number 1
while {[gets $stream line] >= 0} {
  incr number
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    stop power "$power_path line $number is not parsed: $line"
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $stream
puts "Power of [dict size $power] instances read from $power_path"

# Sort a master into buffer, inverter or other by its Liberty cell
set kinds [dict create]
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::kinds $name]} {
    set kind other
    if {![[$inst getMaster] isBlock]} {
      set cell [sta::find_instance [$inst getName]]
      if {$cell eq "NULL" || $cell eq ""} {
        stop layout "[$inst getName] is not in the timing graph"
      }
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc is_repair {inst} {
  return [expr {[regexp $::repair_pattern [$inst getName]] && [cell_kind $inst] ne "other"}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc unit {name} {
  set first [lindex [split $name .] 0]
  if {$first eq $name} {
    return top
  }
  return $first
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_of {inst direction} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      return $net
    }
  }
  return NULL
}

proc half_perimeter {net} {
  set box [$net getTermBBox]
  return [expr {(([$box xMax] - [$box xMin]) + ([$box yMax] - [$box yMin])) / double($::dbu)}]
}

# Walk up from a repair cell to the first driver that is not one
proc root_of {inst} {
  set seen {}
  while {1} {
    set net [net_of $inst in]
    if {$net eq "NULL"} {
      return [list "[$inst getName]/unconnected" NULL]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list "port [$bterm getName]" $net [get_ports [$bterm getName]]]
      }
      return [list "[$net getName]/undriven" $net]
    }
    set driver_inst [$driver getInst]
    if {![is_repair $driver_inst]} {
      return [list "[plain_name $driver_inst]/[[$driver getMTerm] getName]" $net \
        [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]]
    }
    if {[$driver_inst getName] in $seen} {
      stop layout "repair cells in a loop at [$driver_inst getName]"
    }
    lappend seen [$driver_inst getName]
    set inst $driver_inst
  }
}

# Group the repair cells by the driver of the net that they repair
set groups [dict create]
set repair_count 0
set repair_power 0.0
set missing 0
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  incr repair_count
  set name [plain_name $inst]
  if {![dict exists $power $name]} {
    incr missing
    if {$missing <= 5} {
      fail power "$name is not in $power_path"
    }
    continue
  }
  set cell_power [dict get $power $name]
  set repair_power [expr {$repair_power + $cell_power}]
  lassign [root_of $inst] root root_net root_pin
  if {![dict exists $groups $root]} {
    dict set groups $root [dict create root_net $root_net root_pin $root_pin cells {} watts 0.0 buffers 0 inverters 0]
  }
  dict with groups $root {
    lappend cells $inst
    set watts [expr {$watts + $cell_power}]
    incr [expr {[cell_kind $inst] eq "buffer" ? "buffers" : "inverters"}]
  }
}
if {$missing > 5} {
  puts "... and [expr {$missing - 5}] more repair cells without power"
}
if {!$repair_count} {
  stop repair "no buffer or inverter named $repair_pattern in $design"
}
puts [format "%d repair buffers and inverters (%s), %.3f mW, on %d nets" $repair_count [join $prefixes ", "] \
  [expr {$repair_power * 1e3}] [dict size $groups]]

# Loads that each group finally reaches, through repair cells and the buffers of other steps
proc final_loads {net} {
  set loads {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repair $inst] || [regexp $::through_pattern [$inst getName]]} {
          set out [net_of $inst out]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
          lappend loads $bterm
        }
      }
    }
    set front $next
  }
  return $loads
}

set rows {}
dict for {root group} $groups {
  set net [dict get $group root_net]
  set xs {}
  set ys {}
  set wire 0.0
  set nets [list $net]
  foreach inst [dict get $group cells] {
    set out [net_of $inst out]
    if {$out ne "NULL"} {
      lappend nets $out
    }
  }
  foreach each [lsort -unique $nets] {
    if {$each ne "NULL"} {
      set wire [expr {$wire + [half_perimeter $each]}]
    }
  }

  # Span of the driver and the final loads, and the units that they belong to
  set units [dict create]
  set load_count 0
  if {$net ne "NULL"} {
    set box [$net getTermBBox]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {[$box xMin] / double($dbu)}]
      lappend ys [expr {[$box yMin] / double($dbu)}]
    }
    foreach load [final_loads $net] {
      incr load_count
      if {[string match *dbBTerm* $load]} {
        dict incr units port
        set box [$load getBBox]
        lappend xs [expr {[$box xMin] / double($dbu)}]
        lappend ys [expr {[$box yMin] / double($dbu)}]
        continue
      }
      set inst [$load getInst]
      dict incr units [unit [plain_name $inst]]
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span 0.0
  if {[llength $xs]} {
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set unit_text {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    lappend unit_text "$name:$count"
  }
  set driver_unit [expr {[string match "port *" $root] ? "port" : [unit $root]}]
  lappend rows [list [dict get $group watts] [llength [dict get $group cells]] [dict get $group buffers] \
    [dict get $group inverters] $span $wire $load_count $root $driver_unit [join $unit_text ,] \
    [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}] [dict get $group root_pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]

# Write every group and show the largest
set row_format "%4s %8s %5s %5s %5s %8s %8s %6s  %s"
set stream [open $table_path w]
puts $stream [join {power_mw cells buffers inverters span_um net_hpwl_um loads driver driver_unit load_units net} \t]
puts [format $row_format rank mW cells bufs invs span_um hpwl_um loads "driver (unit) -> load units"]
set rank 0
set running 0.0
set marks {10 50 100 500}
foreach row $rows {
  lassign $row group_power cells buffers inverters span wire loads root driver_unit unit_text net root_pin
  incr rank
  set running [expr {$running + $group_power}]
  puts $stream [join [list [format %.4f [expr {$group_power * 1e3}]] $cells $buffers $inverters [format %.0f $span] \
    [format %.0f $wire] $loads $root $driver_unit $unit_text $net] \t]
  if {$rank <= $shown} {
    puts [format $row_format $rank [format %.3f [expr {$group_power * 1e3}]] $cells $buffers $inverters \
      [format %.0f $span] [format %.0f $wire] $loads "$root ($driver_unit) -> [join [lrange [split $unit_text ,] 0 3] {, }]"]

    # Name the registers and ports that the net's logic ends at
    if {$root_pin ne "" && $root_pin ne "NULL"} {
      set ends [dict create]
      foreach end [get_fanout -from $root_pin -endpoints_only -flat] {
        set end_name [string map {\\ {}} [get_full_name $end]]
        dict incr ends [expr {[string first / $end_name] < 0 ? "port" : [unit $end_name]}]
      }
      set end_text {}
      foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $ends] {
        lappend end_text "$name:$count"
      }
      puts [format "%44s ends at %s" "" [join [lrange $end_text 0 4] {, }]]
    }
  }
  if {$rank in $marks} {
    lappend shares [format "%d nets %.1f%%" $rank [expr {100.0 * $running / $repair_power}]]
  }
}
close $stream
if {[info exists shares]} {
  puts "Share of the repair power: [join $shares {, }]"
}
puts "Table of all [llength $rows] nets: $table_path"
finish
