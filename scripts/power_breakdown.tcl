# Power breakdown of the final layout

source [file join [file dirname [info script]] check_helpers.tcl]
package require json

# Report and format helpers
proc stop {item detail} {
  report 0 $item $detail
  finish
}
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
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
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc listed {items} {
  set shown [join [lrange $items 0 3] ", "]
  return [expr {[llength $items] > 4 ? "$shown and [expr {[llength $items] - 4}] more" : $shown}]
}

# Check the inputs
set table_path [existing [setting POWER_TABLE]]
set report_path [existing [setting POWER_REPORT]]
set config_path [existing [setting POWER_CONFIG]]
set design_path [existing [setting POWER_DESIGN]]
set out_path [setting POWER_OUT]
set clocks [setting POWER_CLOCKS]
set repair_prefixes [setting POWER_REPAIR_PREFIXES]
set run_note [setting POWER_RUN]
set lefs {}
if {[file extension $design_path] ne ".odb"} {
  foreach lef [setting POWER_LEFS] {
    lappend lefs [existing $lef]
  }
}

# Read the power table
# Every row must have the six columns of the sign-off's table, and its total must be the sum of its parts, so
# that a cut or garbled file is never read as a smaller design.
puts "Reading $table_path"
set stream [open $table_path r]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[lindex $lines 0] ne $header} {
  stop table "line 1 is not the header of the power table: [string range [lindex $lines 0] 0 80]"
}
set power [dict create]
set table_cell [dict create]
set column_sum [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set unparsed {}
set doubled {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line "\t"]
  set numeric [expr {[llength $fields] == 6}]
  foreach value [lrange $fields 2 5] {
    if {![string is double -strict $value]} {
      set numeric 0
    }
  }
  if {!$numeric || [lindex $fields 0] eq "" || [lindex $fields 1] eq ""} {
    lappend unparsed "line $number: [string range $line 0 80]"
    continue
  }
  lassign $fields name cell internal switching leakage total
  if {abs($internal + $switching + $leakage - $total) > 1e-5 * abs($total) + 1e-15} {
    lappend unparsed "line $number: total $total is not the sum of its parts"
    continue
  }
  set name [plain $name]
  if {[dict exists $power $name]} {
    lappend doubled $name
    continue
  }
  dict set power $name $total
  dict set table_cell $name $cell
  foreach part {internal switching leakage total} {
    dict set column_sum $part [expr {[dict get $column_sum $part] + [set $part]}]
  }
}
if {[llength $unparsed]} {
  stop table "lines of $table_path that do not parse: [llength $unparsed] ([listed $unparsed])"
}
if {[llength $doubled]} {
  stop table "[llength $doubled] instances listed twice: [listed $doubled]"
}
if {![dict size $power]} {
  stop table "$table_path has no rows"
}
report 1 table "[dict size $power] rows, [mw [dict get $column_sum total]] mW"

# Read the figures of the sign-off run
set stream [open $report_path r]
if {[catch {json::json2dict [read $stream]} report_data]} {
  close $stream
  stop report "$report_path is no JSON: $report_data"
}
close $stream
foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
  if {![dict exists $report_data figures $figure] || ![string is double -strict [dict get $report_data figures $figure]]} {
    stop report "$report_path has no figure $figure: run the sign-off's power check"
  }
  set figures($figure) [dict get $report_data figures $figure]
}

# Read the specification's macro power from the sign-off configuration and its includes
# Include paths are relative to the project's root, the folder above the configuration's own.
set project_root [file dirname [file dirname [file normalize $config_path]]]
set macro_mw [dict create]
set pending_configs [list [file normalize $config_path]]
set read_configs {}
while {[llength $pending_configs]} {
  set pending_configs [lassign $pending_configs path]
  if {$path in $read_configs} {
    continue
  }
  lappend read_configs $path
  set stream [open [existing $path] r]
  set section ""
  foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} {
      continue
    }
    if {$section eq "" && [regexp {^include\s*=\s*(.*)$} $line -> value]} {
      foreach include [regexp -all -inline {"[^"]*"} $value] {
        lappend pending_configs [file join $project_root [string trim $include \"]]
      }
    } elseif {$section eq "power" && [regexp {^macro_mw\M} $line]} {
      if {![regexp {^macro_mw\.("?)([A-Za-z0-9_]+)\1\s*=\s*(\S+)$} $line -> quote master value]
          || ![string is double -strict $value] || $value <= 0} {
        close $stream
        stop config "unparsed macro power in $path: $line"
      }
      dict set macro_mw $master $value
    }
  }
  close $stream
}
puts "Macro power from the sign-off configuration: [expr {[dict size $macro_mw] ? $macro_mw : "none"}]"

# Load the layout
set started [clock seconds]
puts "Reading $design_path"
if {[catch {
  if {[file extension $design_path] eq ".odb"} {
    read_db $design_path
  } else {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $design_path
  }
} message]} {
  stop layout $message
}
set block [ord::get_db_block]
puts "Layout loaded in [expr {[clock seconds] - $started}] s"

# Compare the instances of the table with those of the layout
set layout_insts [dict create]
set missing {}
set renamed {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set layout_insts $name $inst
  if {![dict exists $power $name]} {
    lappend missing $name
  } elseif {[dict get $table_cell $name] ne [[$inst getMaster] getName]} {
    lappend renamed "$name ([dict get $table_cell $name] in the table, [[$inst getMaster] getName] in the layout)"
  }
}
set extra {}
dict for {name watts} $power {
  if {![dict exists $layout_insts $name]} {
    lappend extra $name
  }
}
set same [expr {![llength $missing] && ![llength $extra] && ![llength $renamed]}]
report $same instances "[dict size $layout_insts] in the layout, [dict size $power] in the table;\
  [llength $extra] only in the table ([listed $extra]), [llength $missing] only in the layout ([listed $missing]),\
  [llength $renamed] of another cell ([listed $renamed])"
if {!$same} {
  finish
}

# Tell the kinds of cell
set master_kind [dict create]
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::master_kind $name]} {
    return [dict get $::master_kind $name]
  }
  set pins [lmap mterm [$master getMTerms] {$mterm getName}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {__s?dlclkp_\d+$} $name]} {
    set kind gate
  } elseif {"CLK" in $pins || "CLK_N" in $pins} {
    set kind flop
  } elseif {[is_buffer $inst]} {
    set kind buffer
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}
            || [regexp {__(conb|fill|decap|tapvpwrvgnd|diode)_\d+$} $name]} {
    set kind physical
  } else {
    set kind logic
  }
  dict set ::master_kind $name $kind
  return $kind
}

# Trace each clock from its port through buffers, inverters and clock gates
# A flop is gated when a clock gate lies between it and the port. Anything else on a clock net (an SRAM's
# clock pin, a gate's enable) ends the trace there.
set tree [dict create]
set gate_clock [dict create]
set flop_clock [dict create]
set traced [dict create]
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop clocks "the layout has no connected port $clock"
  }
  set pending [list [list [$bterm getNet] 0]]
  set seen [dict create]
  set counts [dict create buffer 0 gate 0 always 0 gated 0 other 0]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gated
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      set pin [[$iterm getMTerm] getName]
      set kind [kind $inst]
      if {$kind eq "buffer"} {
        dict set tree $name $clock
        dict incr counts buffer
        lappend pending [list [[output_pin $inst] getNet] $gated]
      } elseif {$kind eq "gate" && $pin eq "CLK"} {
        dict set gate_clock $name $clock
        dict incr counts gate
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] 1]
          }
        }
      } elseif {$kind eq "flop" && $pin in {CLK CLK_N}} {
        dict set flop_clock $name [list $clock $gated]
        dict incr counts [expr {$gated ? "gated" : "always"}]
      } else {
        dict incr counts other
      }
    }
  }
  dict set traced $clock $counts
  puts "Clock $clock: [dict get $counts buffer] buffers and inverters, [dict get $counts gate] clock gates,\
    [dict get $counts always] flops clocked in every cycle, [dict get $counts gated] gated flops, [dict get $counts other] other loads"
  if {![dict get $counts always] && ![dict get $counts gated]} {
    stop clocks "no flop is reached from the port $clock"
  }
}

# Sort every instance into exactly one group
set groups {}
foreach clock $clocks {
  lappend groups tree_$clock "$clock tree buffers and inverters"
}
lappend groups \
  macro "SRAM macros (Liberty part)" \
  gate "clock gates" \
  always "functional flops clocked in every cycle" \
  gated "gated functional flops" \
  untraced "flops reached from no clock port" \
  spare_flop "spare flops" \
  spare_logic "spare logic" \
  repair "timing repair buffers and inverters" \
  remap "timing repair remapped gates" \
  hold "hold buffers" \
  antenna "antenna repair buffers" \
  port "port buffers" \
  sram_pin "SRAM pin buffers" \
  physical "tie, fill, tap, decap and antenna diode cells" \
  logic "other logic"
dict for {group label} $groups {
  set group_count($group) 0
  set group_power($group) 0.0
}

# Name the groups that the flow's own instance names give
# These come after the clock trees, gates and flops, so a buffer that the clock trace reaches stays in its tree.
set named_groups [dict create \
  hold {hold} \
  repair $repair_prefixes \
  remap {remap} \
  antenna {antbuf antload} \
  port {input output} \
  sram_pin {sram_pin_buffer}]
set name_patterns {}
dict for {group prefixes} $named_groups {
  lappend name_patterns $group "^([join $prefixes |])\\d+$"
}
set group_of [dict create]
set macro_masters [dict create]
set prefix_count [dict create]
dict for {name inst} $layout_insts {
  set kind [kind $inst]
  if {$kind eq "macro"} {
    set group macro
    dict incr macro_masters [[$inst getMaster] getName]
  } elseif {[string match spare_* $name]} {
    set group [expr {$kind eq "flop" ? "spare_flop" : "spare_logic"}]
  } elseif {[dict exists $tree $name]} {
    set group tree_[dict get $tree $name]
  } elseif {$kind eq "gate"} {
    set group gate
  } elseif {$kind eq "flop"} {
    set group untraced
    if {[dict exists $flop_clock $name]} {
      set group [expr {[lindex [dict get $flop_clock $name] 1] ? "gated" : "always"}]
    }
  } else {
    set group [expr {$kind eq "physical" ? "physical" : "logic"}]
    foreach {named pattern} $name_patterns {
      if {[regexp $pattern $name]} {
        set group $named
        break
      }
    }
  }
  dict set group_of $name $group
  incr group_count($group)
  set group_power($group) [expr {$group_power($group) + [dict get $power $name]}]

  # Count the names that carry no hierarchy by their stem, to show the names that the flow gave
  if {[string first . $name] < 0 && ![string match spare_* $name] && [regexp {^([A-Za-z_]*[A-Za-z])_?\d} $name -> stem]} {
    dict incr prefix_count "$stem $group"
  }
}

# Check that the named buffer groups hold buffers and inverters alone
set odd_buffers {}
dict for {name group} $group_of {
  if {$group in {repair hold antenna port sram_pin} && [kind [dict get $layout_insts $name]] ne "buffer"} {
    lappend odd_buffers "$name ([[[dict get $layout_insts $name] getMaster] getName])"
  }
}
report [expr {![llength $odd_buffers]}] buffers "[llength $odd_buffers] instances with buffer names are no buffer or inverter: [listed $odd_buffers]"

# Add the specification's macro power
set macro_added 0.0
set macro_note {}
dict for {master count} $macro_masters {
  if {[dict exists $macro_mw $master]} {
    set macro_added [expr {$macro_added + $count * [dict get $macro_mw $master] / 1e3}]
    lappend macro_note "$count x [dict get $macro_mw $master] mW ($master)"
  }
}
dict for {master value} $macro_mw {
  if {![dict exists $macro_masters $master]} {
    stop config "macro_mw names $master, which is no macro of the layout"
  }
}

# Check the totals against the table and the sign-off report
set group_total 0.0
set count_total 0
dict for {group label} $groups {
  set group_total [expr {$group_total + $group_power($group)}]
  incr count_total $group_count($group)
}
set table_total [dict get $column_sum total]
report [expr {$count_total == [dict size $power] && abs($group_total - $table_total) <= 1e-9}] totals \
  "groups hold $count_total instances and [mw $group_total] mW, the table [dict size $power] and [mw $table_total] mW"
set with_macros [expr {($table_total + $macro_added) * 1e3}]
report [expr {abs($with_macros - $figures(power_mw)) <= 1e-6}] power_mw \
  "table [mw $table_total] mW + macro_mw [mw $macro_added] mW = [format %.3f $with_macros] mW, report power_mw [format %.3f $figures(power_mw)] mW"
foreach part {internal switching leakage} {
  set table_part [expr {[dict get $column_sum $part] * 1e3}]
  report [expr {abs($table_part - $figures(${part}_power_mw)) <= 1e-6}] $part \
    "table [format %.3f $table_part] mW, report ${part}_power_mw [format %.3f $figures(${part}_power_mw)] mW"
}

# Check that the report was made from this layout
if {[file extension $design_path] eq ".def" && [dict exists $report_data inputs]} {
  set digest [lindex [exec sha256sum $design_path] 0]
  set listed_def {}
  dict for {path sum} [dict get $report_data inputs] {
    if {[file extension $path] eq ".def"} {
      lappend listed_def $path $sum
    }
  }
  if {[llength $listed_def]} {
    report [expr {$digest in [dict values $listed_def]}] layout "sha256 of $design_path against the report's inputs [dict keys $listed_def]"
  }
}

# Sum the flops of each unit and each register
# A unit is the first level of the instance name, and a register its name without the bit and the cell
# suffix; indices of generate blocks become [*], so that the copies of a lane or an entry add up.
proc unit_of {name} {
  set top [lindex [split $name .] 0]
  return [expr {$top eq $name ? "(top)" : [regsub -all {\[\d+\]} $top {[*]}]}]
}
proc register_of {name} {
  regsub {\$_[A-Z0-9_]+$} $name "" stem
  regsub {\[\d+\]$} $stem "" stem
  return [regsub -all {\[\d+\]} $stem {[*]}]
}
set units [dict create]
set registers [dict create]
dict for {name group} $group_of {
  if {$group ni {always gated untraced}} {
    continue
  }
  set unit [unit_of $name]
  set watts [dict get $power $name]
  foreach key [list count_$group power_$group] value [list 1 $watts] {
    if {![dict exists $units $unit $key]} {
      dict set units $unit $key 0
    }
    dict set units $unit $key [expr {[dict get $units $unit $key] + $value}]
  }
  if {$group eq "always"} {
    set register [register_of $name]
    if {![dict exists $registers $unit $register]} {
      dict set registers $unit $register {0 0.0}
    }
    lassign [dict get $registers $unit $register] count sum
    dict set registers $unit $register [list [incr count] [expr {$sum + $watts}]]
  }
}

# Sum the repair buffers of each net that they repair
# The net of a chain of repair buffers is the one whose driver is no repair buffer.
proc repaired_net {net} {
  if {[dict exists $::root_net [$net getName]]} {
    return [dict get $::root_net [$net getName]]
  }
  set root [plain [$net getName]]
  set driver [output_pin $net]
  if {$driver ne "" && [dict get $::group_of [plain [[$driver getInst] getName]]] eq "repair"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set root [repaired_net [$iterm getNet]]
      }
    }
  }
  dict set ::root_net [$net getName] $root
  return $root
}
set root_net [dict create]
set repaired [dict create]
dict for {name group} $group_of {
  if {$group ne "repair"} {
    continue
  }
  set root "(no input net)"
  foreach iterm [[dict get $layout_insts $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set root [repaired_net [$iterm getNet]]
    }
  }
  if {![dict exists $repaired $root]} {
    dict set repaired $root {0 0.0}
  }
  lassign [dict get $repaired $root] count sum
  dict set repaired $root [list [incr count] [expr {$sum + [dict get $power $name]}]]
}

# Write the table only when every check passed
if {$failed} {
  finish
}
file mkdir [file dirname $out_path]
set stream [open $out_path w]
set run_date [clock format [file mtime $report_path] -format %Y-%m-%d -gmt 1]
puts $stream "# Power breakdown of $run_note, $run_date; generated by make power-breakdown (scripts/power_breakdown.tcl)"
puts $stream "# Power table $table_path, figures $report_path, layout $design_path"
puts $stream "# Sign-off power_mw [format %.3f $figures(power_mw)] = the table's [mw $table_total] mW + macro_mw [mw $macro_added] mW ([join $macro_note {, }])"

puts $stream "\n# Groups, each instance in exactly one"
set row_format "%-48s %9s %10s %7s"
puts $stream [format $row_format group instances power_mw share]
set ordered {}
dict for {group label} $groups {
  lappend ordered [list $group $group_power($group)]
}
foreach entry [lsort -real -decreasing -index 1 $ordered] {
  set group [lindex $entry 0]
  if {!$group_count($group)} {
    continue
  }
  puts $stream [format $row_format [dict get $groups $group] $group_count($group) [mw $group_power($group)] \
    [format %.1f%% [expr {100.0 * $group_power($group) / $table_total}]]]
}
puts $stream [format $row_format "total of the power table" $count_total [mw $table_total] 100.0%]
puts $stream [format $row_format "SRAM macros, macro_mw of the configuration" $group_count(macro) [mw $macro_added] -]
puts $stream [format $row_format "total with macro_mw (sign-off power_mw)" - [format %.3f $with_macros] -]

puts $stream "\n# Clock trace from each port (flops include spare flops; other loads are SRAM clock pins and logic inputs)"
set trace_format "%-6s %8s %6s %7s %7s %7s"
puts $stream [format $trace_format clock buffers gates always gated other]
dict for {clock counts} $traced {
  puts $stream [format $trace_format $clock {*}[dict values $counts]]
}

puts $stream "\n# Sign-off report's own parts against the groups of this table (mW)"
set part_groups [dict create \
  clock [concat [lmap clock $clocks {set clock tree_$clock}] gate] \
  sequential {always gated untraced spare_flop} \
  macro {macro}]
set part_format "%-14s %10s %10s  %s"
puts $stream [format $part_format part report table groups]
foreach part {internal switching leakage} {
  puts $stream [format $part_format $part [format %.3f $figures(${part}_power_mw)] [mw [dict get $column_sum $part]] "all, by column"]
}
set rest $table_total
foreach part {clock sequential macro} {
  set sum [expr {$part eq "macro" ? $macro_added : 0.0}]
  set labels {}
  foreach group [dict get $part_groups $part] {
    set sum [expr {$sum + $group_power($group)}]
    lappend labels [dict get $groups $group]
  }
  set rest [expr {$rest - $sum + ($part eq "macro" ? $macro_added : 0.0)}]
  puts $stream [format $part_format $part [format %.3f $figures(${part}_power_mw)] [mw $sum] \
    "[join $labels {, }][expr {$part eq "macro" ? " and macro_mw" : ""}]"]
}
puts $stream [format $part_format combinational [format %.3f $figures(combinational_power_mw)] [mw $rest] "all other groups"]

puts $stream "\n# Functional flops by unit (first level of the instance name)"
set unit_format "%-14s %7s %9s %10s %7s %10s %9s"
puts $stream [format $unit_format unit flops always always_mw gated gated_mw untraced]
set unit_rows {}
dict for {unit values} $units {
  foreach group {always gated untraced} {
    foreach key [list count_$group power_$group] {
      if {![dict exists $values $key]} {
        dict set values $key 0
      }
    }
  }
  lappend unit_rows [list $unit $values [dict get $values power_always]]
}
foreach row [lsort -real -decreasing -index 2 $unit_rows] {
  lassign $row unit values
  set count [expr {[dict get $values count_always] + [dict get $values count_gated] + [dict get $values count_untraced]}]
  puts $stream [format $unit_format $unit $count [dict get $values count_always] [mw [dict get $values power_always]] \
    [dict get $values count_gated] [mw [dict get $values power_gated]] [dict get $values count_untraced]]
}

puts $stream "\n# Registers clocked in every cycle, by unit and by power ([*] adds up the copies of a generate block)"
set register_format "%-14s %-48s %6s %9s"
puts $stream [format $register_format unit register flops power_mw]
foreach row [lsort -real -decreasing -index 2 $unit_rows] {
  set unit [lindex $row 0]
  if {![dict exists $registers $unit]} {
    continue
  }
  set rows {}
  dict for {register values} [dict get $registers $unit] {
    lappend rows [list $register {*}$values]
  }
  foreach entry [lsort -real -decreasing -index 2 $rows] {
    lassign $entry register count watts
    puts $stream [format $register_format $unit $register $count [mw $watts]]
  }
}

puts $stream "\n# Nets with the most repair buffer and inverter power (top 20 of [dict size $repaired])"
set net_format "%-64s %8s %9s"
puts $stream [format $net_format net buffers power_mw]
set rows {}
dict for {net values} $repaired {
  lappend rows [list $net {*}$values]
}
foreach entry [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
  lassign $entry net count watts
  puts $stream [format $net_format $net $count [mw $watts]]
}

puts $stream "\n# Names without hierarchy, by stem and group"
puts $stream [format "%-24s %-48s %9s" stem group instances]
foreach key [lsort [dict keys $prefix_count]] {
  lassign $key stem group
  puts $stream [format "%-24s %-48s %9s" $stem [dict get $groups $group] [dict get $prefix_count $key]]
}
close $stream
puts "Wrote $out_path"
finish
