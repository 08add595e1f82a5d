# Spare-cell map of the final layout

# Limits and contents of a set
# A flop is a kind of its own for each clock domain that its name gives (spare_<N>_flop_<domain>_<i>).
set spare_reach 150.0
set spare_share_window {2.0 4.5}
set gate_kinds {nand2 nor2 xor2 mux2 inv buf}
set kinds [concat $gate_kinds {diode clk_flop hclk_flop tie}]
set expected_count [dict create nand2 2 nor2 2 xor2 2 mux2 2 inv 2 buf 2 diode 2 clk_flop 2 hclk_flop 1 tie 1]
set expected_master [dict create nand2 nand2_2 nor2 nor2_2 xor2 xor2_1 mux2 mux2_1 inv inv_2 buf buf_2 \
  diode diode_2 clk_flop sdfrtp_1 hclk_flop sdfrtp_1 tie conb_1]

# Check helpers
source [file join [file dirname [info script]] check_helpers.tcl]
proc listed {items} {
  if {![llength $items]} {
    return none
  }
  set shown [join [lrange $items 0 3] ", "]
  return [expr {[llength $items] > 4 ? "$shown and [expr {[llength $items] - 4}] more" : $shown}]
}

# Read the final database, or a DEF with its LEF files
if {![info exists ::env(MAP_DESIGN)] || ![file exists $::env(MAP_DESIGN)]} {
  report 0 input "MAP_DESIGN is not set or names no file"
  finish
}
puts "Reading $::env(MAP_DESIGN)"
if {[file extension $::env(MAP_DESIGN)] eq ".def"} {
  set lefs [expr {[info exists ::env(MAP_LEFS)] ? $::env(MAP_LEFS) : ""}]
  set absent {}
  foreach lef $lefs {
    if {![file exists $lef]} {
      lappend absent $lef
    }
  }
  if {![llength $lefs] || [llength $absent]} {
    report 0 input "a DEF needs its LEF files in MAP_LEFS; missing: [listed $absent]"
    finish
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(MAP_DESIGN)
} else {
  read_db $::env(MAP_DESIGN)
}
set design_path [string map [list "[pwd]/" ""] $::env(MAP_DESIGN)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply a deliberate fault, for the cases that must fail
if {[info exists ::env(MAP_EDIT)] && $::env(MAP_EDIT) ne ""} {
  puts "Applying $::env(MAP_EDIT)"
  source $::env(MAP_EDIT)
}

# Tell antenna diodes of the repair from spare diodes
proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}
proc is_antenna {iterm} {
  return [expr {[is_diode $iterm] && ![string match spare_* [[$iterm getInst] getName]]}]
}

# Sort the instances: macros, spares, logic; fill, decap and taps are left out
puts "Sorting instances"
set macros {}
set logic {}
set logic_area 0.0
set antenna_count 0
set sets [dict create]
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros [box $inst]
    continue
  }
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
      || [regexp {__(fill|decap|lpflow_decapkapwr|tap)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[regexp {^spare_(\d+)_flop_([a-z]+)_\d+$} $name -> index domain]} {
      set kind ${domain}_flop
    } elseif {![regexp {^spare_(\d+)_([a-z0-9]+)(_|$)} $name -> index kind]} {
      set kind ""
    }
    if {$kind in $kinds} {
      dict lappend sets $index [list $kind $inst]
    } else {
      lappend strays $name
    }
    continue
  }
  lappend logic $inst
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "CORE_ANTENNACELL"} {
    incr antenna_count
  }
}
puts [format "Found %d macros, %d spare sets, %d logic cells (%d of them antenna diodes)" \
  [llength $macros] [dict size $sets] [llength $logic] $antenna_count]

# Class a spare free or used. A spare flop stays free while its Q feeds only the scan path
# (buffers, then a scan input or scan_out). The antenna repair connects spare diodes to scan nets as
# well as its own, so no diode on that path counts as a load; a spare diode there is still used.
puts "Classing spare cells"
proc scan_only {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 0
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" || [is_diode $iterm]} {
        continue
      }
      if {[string match spare_* [$inst getName]] || ![is_buffer $inst]} {
        return 0
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return 1
}
proc drives_logic {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {$load ne $iterm && ![is_antenna $load]} {
      return 1
    }
  }
  return [llength [$net getBTerms]]
}

# Check each set and count its free and used cells
set incomplete {}
set set_rows {}
set totals [dict create]
foreach kind $kinds {
  dict set totals $kind [list 0 0]
}
set spare_area 0.0
foreach index [lsort -integer [dict keys $sets]] {
  set members [dict get $sets $index]
  set counts [dict create]
  set tie ""
  set faults {}
  foreach member $members {
    lassign $member kind inst
    dict incr counts $kind
    set master [[$inst getMaster] getName]
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    if {$master ne "sky130_fd_sc_hd__[dict get $expected_master $kind]"} {
      lappend faults "[$inst getName] is $master"
    }
    if {$kind eq "tie"} {
      set tie $inst
    }
  }
  dict for {kind count} $expected_count {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      lappend faults "$found [string map {_ " "} $kind]"
    }
  }
  set tie_net [expr {$tie eq "" ? "NULL" : [[$tie findITerm LO] getNet]}]
  if {$tie_net eq "NULL"} {
    lappend faults "no tie net"
  }
  if {[llength $faults]} {
    lappend incomplete "$index ([join $faults {, }])"
  }

  # Class the cells of this set
  set free [dict create]
  set used [dict create]
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member kind inst
    lassign [box $inst] x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      switch -glob $kind {
        diode {
          if {$net ne "NULL"} {
            set in_use 1
          }
        }
        tie {
          if {$pin eq "LO" && $net ne "NULL"} {
            foreach load [$net getITerms] {
              if {$load ne $iterm && ![is_antenna $load] && ![string match spare_${index}_* [[$load getInst] getName]]} {
                set in_use 1
              }
            }
            if {[llength [$net getBTerms]]} {
              set in_use 1
            }
          } elseif {$pin ne "LO" && [drives_logic $iterm]} {
            set in_use 1
          }
        }
        *_flop {
          if {$pin eq "D" && ($net eq "NULL" || $net ne $tie_net)} {
            set in_use 1
          } elseif {$pin eq "Q" && $net ne "NULL" && ![scan_only $net]} {
            set in_use 1
          }
        }
        default {
          if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
            set in_use 1
          } elseif {[$iterm isOutputSignal] && [drives_logic $iterm]} {
            set in_use 1
          }
        }
      }
    }
    dict incr [expr {$in_use ? "used" : "free"}] $kind
  }
  set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set cells {}
  foreach kind $kinds {
    set free_count [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
    set used_count [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
    lappend cells [list $free_count $used_count]
    lassign [dict get $totals $kind] total_free total_used
    dict set totals $kind [list [expr {$total_free + $free_count}] [expr {$total_used + $used_count}]]
  }
  set free_gates 0
  foreach kind $gate_kinds {
    incr free_gates [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
  }
  set status [expr {![dict size $used] ? "free" : (![dict size $free] ? "used" : "partly")}]
  lappend set_rows [list $index $center_x $center_y $cells $free_gates $status]
}
# Find gaps in the set numbering
set missing {}
set set_count [dict size $sets]
for {set index 0} {$index < $set_count} {incr index} {
  if {![dict exists $sets $index]} {
    lappend missing $index
  }
}
report [expr {$set_count > 0 && ![llength $incomplete] && ![llength $strays] && ![llength $missing]}] "spare sets" \
  "$set_count sets; incomplete: [listed $incomplete]; missing numbers: [listed $missing]; unknown names: [listed $strays]"

# Tell where each set stands from the placement log. The placement script numbers the grid sets
# first, then the channel sets, then the sets added for cells out of reach, and logs the counts;
# legalization moves sets too far to tell a channel set from a grid set beside a macro by position.
set log_counts {}
if {[info exists ::env(MAP_PLACE_LOG)] && [file exists $::env(MAP_PLACE_LOG)]} {
  set log [open $::env(MAP_PLACE_LOG) r]
  regexp {Spares: (\d+) sets \((\d+) in channels, (\d+) where cells were out of reach\)} [read $log] -> \
    logged_sets logged_channel logged_added
  close $log
  if {[info exists logged_sets]} {
    set log_counts [list $logged_sets $logged_channel $logged_added]
  }
}
set first_channel [expr {[llength $log_counts] ? $logged_sets - $logged_channel - $logged_added : 1e9}]
set first_added [expr {[llength $log_counts] ? $logged_sets - $logged_added : 1e9}]
set astray {}
set located {}
foreach row $set_rows {
  lassign $row index center_x center_y
  if {$index >= $first_added} {
    set location added
  } elseif {$index >= $first_channel} {
    set location channel
    set between 0
    foreach first $macros {
      foreach second $macros {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        if {($center_x > $ax1 && $center_x < $bx0 && $center_y > max($ay0, $by0) && $center_y < min($ay1, $by1))
            || ($center_y > $ay1 && $center_y < $by0 && $center_x > max($ax0, $bx0) && $center_x < min($ax1, $bx1))} {
          set between 1
        }
      }
    }
    if {!$between} {
      lappend astray $index
    }
  } else {
    set location grid
  }
  lappend located [concat $row $location]
}
set set_rows $located
if {![llength $log_counts]} {
  report 0 "set locations" "no spare count found in the placement log (MAP_PLACE_LOG)"
} else {
  report [expr {$logged_sets == $set_count && ![llength $astray]}] "set locations" \
    "placement log: $logged_sets sets, $logged_channel in channels, $logged_added added; channel sets outside a channel: [listed $astray]"
}

# Measure reach from every logic cell to the nearest set, in buckets of the reach
puts "Measuring reach over [llength $logic] logic cells"
set buckets [dict create]
set free_buckets [dict create]
set all_centers {}
set free_centers {}
set free_kinds [dict create]
foreach kind $kinds {
  set kind_buckets($kind) [dict create]
  set kind_centers($kind) {}
}
foreach row $set_rows {
  lassign $row index x y cells free_gates
  set key "[expr {int($x / $spare_reach)}],[expr {int($y / $spare_reach)}]"
  dict lappend buckets $key [list $index $x $y]
  lappend all_centers [list $index $x $y]
  if {$free_gates > 0} {
    dict lappend free_buckets $key [list $index $x $y]
    lappend free_centers [list $index $x $y]
  }
  dict set free_kinds $index {}
  foreach kind $kinds cell $cells {
    if {[lindex $cell 0] > 0} {
      dict lappend kind_buckets($kind) $key [list $index $x $y]
      lappend kind_centers($kind) [list $index $x $y]
      dict lappend free_kinds $index $kind
    }
  }
}
proc nearest_set {x y buckets centers reach} {
  set best [list 1e9 ""]
  set column [expr {int($x / $reach)}]
  set row [expr {int($y / $reach)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {[dict exists $buckets $key]} {
        foreach center [dict get $buckets $key] {
          lassign $center index cx cy
          set distance [expr {hypot($x - $cx, $y - $cy)}]
          if {$distance < [lindex $best 0]} {
            set best [list $distance $index]
          }
        }
      }
    }
  }
  # Search every set when the neighbouring buckets hold none within reach
  if {[lindex $best 0] > $reach} {
    foreach center $centers {
      lassign $center index cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < [lindex $best 0]} {
        set best [list $distance $index]
      }
    }
  }
  return $best
}
set beyond 0
set farthest [list 0.0 "" 0 0 ""]
set farthest_free [list 0.0 "" 0 0 ""]
foreach kind $kinds {
  set farthest_kind($kind) [list 0.0 "" 0 0 ""]
  set beyond_kind($kind) 0
}
foreach inst $logic {
  lassign [box $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign [nearest_set $x $y $buckets $all_centers $spare_reach] distance index
  if {$distance > $spare_reach} {
    incr beyond
  }
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance [$inst getName] $x $y $index]
  }

  # The nearest set is also the nearest free spare of each kind that it still has free
  set nearest_free [dict get $free_kinds $index]
  foreach kind $kinds {
    if {$kind in $nearest_free} {
      set kind_nearest [list $distance $index]
    } else {
      set kind_nearest [nearest_set $x $y $kind_buckets($kind) $kind_centers($kind) $spare_reach]
    }
    if {[lindex $kind_nearest 0] > $spare_reach} {
      incr beyond_kind($kind)
    }
    if {[lindex $kind_nearest 0] > [lindex $farthest_kind($kind) 0]} {
      set farthest_kind($kind) [list [lindex $kind_nearest 0] [$inst getName] $x $y [lindex $kind_nearest 1]]
    }
  }

  lassign [nearest_set $x $y $free_buckets $free_centers $spare_reach] distance index
  if {$distance > [lindex $farthest_free 0]} {
    set farthest_free [list $distance [$inst getName] $x $y $index]
  }
}
proc describe {farthest} {
  lassign $farthest distance name x y index
  if {$name eq ""} {
    return "no cell"
  }
  if {$index eq ""} {
    return "$name at [format {%.1f, %.1f} $x $y] um has no set"
  }
  return [format "%.1f um, %s at %.1f, %.1f um from set %s" $distance $name $x $y $index]
}
report [expr {$beyond == 0 && [llength $all_centers] && [llength $logic]}] "spare reach" \
  [format "%d of %d logic cells beyond %.0f um; farthest %s" $beyond [llength $logic] $spare_reach [describe $farthest]]

# Judge the reach to a free flop of each clock
foreach kind {clk_flop hclk_flop} {
  set label [string map {_ " "} $kind]
  report [expr {$beyond_kind($kind) == 0 && [llength $kind_centers($kind)] && [llength $logic]}] "$label reach" \
    [format "%d of %d logic cells beyond %.0f um of a free %s; farthest %s" \
      $beyond_kind($kind) [llength $logic] $spare_reach $label [describe $farthest_kind($kind)]]
}

# Measure the share: spare area over logic and spare area
set share [expr {$logic_area + $spare_area > 0 ? 100 * $spare_area / ($logic_area + $spare_area) : 0}]
report [expr {$share >= [lindex $spare_share_window 0] && $share <= [lindex $spare_share_window 1]}] "spare share" \
  [format "%.2f%% (%.0f um2 of spares over %.0f um2 of logic and spare cells)" \
    $share $spare_area [expr {$logic_area + $spare_area}]]

# Print the summary
set location_counts [dict create grid 0 channel 0 added 0]
foreach row $set_rows {
  dict incr location_counts [lindex $row end]
}
set summary {}
lappend summary [format "Sets: %d (%d grid, %d channel, %d added)" [llength $set_rows] \
  [dict get $location_counts grid] [dict get $location_counts channel] [dict get $location_counts added]]
set free_total 0
set used_total 0
set by_kind {}
foreach kind $kinds {
  lassign [dict get $totals $kind] free_count used_count
  lappend by_kind "[string map {_ " "} $kind] $free_count/$used_count"
  incr free_total $free_count
  incr used_total $used_count
}
lappend summary "Spares free/used: $free_total/$used_total ([join $by_kind {, }])"
set status_counts [dict create free 0 partly 0 used 0]
foreach row $set_rows {
  dict incr status_counts [lindex $row 5]
}
lappend summary [format "Set status: %d free, %d partly used, %d used" \
  [dict get $status_counts free] [dict get $status_counts partly] [dict get $status_counts used]]
lappend summary [format "Reach: farthest logic cell %s; from a set with a free gate %s" \
  [describe $farthest] [describe $farthest_free]]
foreach kind $kinds {
  set kind_reach [expr {[lindex $farthest_kind($kind) 4] eq "" ? "none left" : [describe $farthest_kind($kind)]}]
  lappend summary "Reach to a free [string map {_ " "} $kind]: $kind_reach"
}
lappend summary [format "Share: %.2f%%, %.0f um2 of spares over %.0f um2 of logic (%d cells, %d of them antenna diodes) and spares" \
  $share $spare_area [expr {$logic_area + $spare_area}] [llength $logic] $antenna_count]
lappend summary "Fill, decap, tap cells and macros are left out of the share and of the reach."
foreach line $summary {
  puts $line
}

# Write the table
if {[info exists ::env(MAP_TABLE)] && $::env(MAP_TABLE) ne ""} {
  set table [open $::env(MAP_TABLE) w]
  puts $table "# Generated by scripts/spare_map.tcl from $design_path; do not edit."
  puts $table "# x, y: centre of the set (middle of its cells), um. Counts by kind: free/used. Status: free, partly"
  puts $table "# (partly used) or used. A cell is used when an input has left the set's tie net or its output drives a load."
  puts $table "# clk_flop, hclk_flop: the scan flops on clk and on hclk."
  foreach line $summary {
    puts $table "# $line"
  }
  set widths [lmap kind $kinds {expr {max(5, [string length $kind])}}]
  puts $table [format "%-5s %8s %8s  %-8s %s status" set x y location \
    [join [lmap kind $kinds width $widths {format %-*s $width $kind}] " "]]
  foreach row $set_rows {
    lassign $row index x y cells - status location
    set columns [lmap cell $cells width $widths {format %-*s $width [join $cell /]}]
    puts $table [format "%-5s %8.1f %8.1f  %-8s %s %s" $index $x $y $location [join $columns " "] $status]
  }
  close $table
  puts "Wrote $::env(MAP_TABLE)"
}

# Write the picture as SVG: die, macros and one marker a set
if {[info exists ::env(MAP_SVG)] && $::env(MAP_SVG) ne ""} {
  set die [$block getDieArea]
  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_width [expr {[um [$die xMax]] - $die_x0}]
  set die_height [expr {[um [$die yMax]] - $die_y0}]
  set width 800
  set scale [expr {($width - 20) / $die_width}]
  set height [expr {int(ceil($die_height * $scale)) + 66}]
  set svg [open $::env(MAP_SVG) w]
  puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
  puts $svg "<rect x=\"0\" y=\"0\" width=\"$width\" height=\"$height\" fill=\"white\"/>"
  proc point {x y} {
    upvar 1 scale scale die_x0 die_x0 die_y0 die_y0 die_height die_height
    return [list [expr {10 + ($x - $die_x0) * $scale}] [expr {10 + ($die_height - ($y - $die_y0)) * $scale}]]
  }
  # Draw outlines as a dark box under a light one, since the converter leaves strokes out
  proc outlined {left top width height fill edge} {
    return [format "<rect x=\"%.1f\" y=\"%.1f\" width=\"%.1f\" height=\"%.1f\" fill=\"%s\"/>\n<rect x=\"%.1f\" y=\"%.1f\" width=\"%.1f\" height=\"%.1f\" fill=\"%s\"/>" \
      $left $top $width $height $edge [expr {$left + 1}] [expr {$top + 1}] [expr {$width - 2}] [expr {$height - 2}] $fill]
  }
  puts $svg [outlined 9 9 [expr {$die_width * $scale + 2}] [expr {$die_height * $scale + 2}] "#eeeeee" "#000000"]
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    lassign [point $x0 $y1] left top
    puts $svg [outlined $left $top [expr {($x1 - $x0) * $scale}] [expr {($y1 - $y0) * $scale}] "#9aa7b8" "#44546a"]
  }
  proc marker {location x y colour} {
    switch $location {
      channel {
        return [format "<rect x=\"%.1f\" y=\"%.1f\" width=\"8\" height=\"8\" fill=\"%s\"/>" [expr {$x - 4}] [expr {$y - 4}] $colour]
      }
      added {
        return [format "<polygon points=\"%.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f\" fill=\"%s\"/>" \
          $x [expr {$y - 5}] [expr {$x + 5}] $y $x [expr {$y + 5}] [expr {$x - 5}] $y $colour]
      }
      default {
        return [format "<circle cx=\"%.1f\" cy=\"%.1f\" r=\"4\" fill=\"%s\"/>" $x $y $colour]
      }
    }
  }
  # Draw one marker a set, coloured by use
  set colours [dict create free "#1f9e3a" partly "#e89a1c" used "#d0312d"]
  foreach row $set_rows {
    lassign $row index x y - - status location
    lassign [point $x $y] cx cy
    puts $svg [marker $location $cx $cy [dict get $colours $status]]
  }
  # Draw the legend: colour by use, with the count of sets, and shape by location
  set legend_y [expr {$height - 34}]
  set legend_x 10
  foreach {location colour label} [list grid [dict get $colours free] "free [dict get $status_counts free]" \
      grid [dict get $colours partly] "partly used [dict get $status_counts partly]" \
      grid [dict get $colours used] "used [dict get $status_counts used]" \
      grid "#777777" grid channel "#777777" channel added "#777777" added] {
    puts $svg [marker $location [expr {$legend_x + 5}] $legend_y $colour]
    puts $svg [format "<text x=\"%d\" y=\"%d\" font-family=\"DejaVu Sans\" font-size=\"12\">%s</text>" \
      [expr {$legend_x + 14}] [expr {$legend_y + 4}] $label]
    incr legend_x [expr {max(80, 24 + 7 * [string length $label])}]
  }
  puts $svg [format "<text x=\"%d\" y=\"%d\" font-family=\"DejaVu Sans\" font-size=\"12\">%d spare sets, macros in grey</text>" \
    [expr {$legend_x + 20}] [expr {$legend_y + 4}] [llength $set_rows]]
  puts $svg [format "<text x=\"10\" y=\"%d\" font-family=\"DejaVu Sans\" font-size=\"12\">Drawn by scripts/spare_map.tcl from %s</text>" \
    [expr {$height - 8}] $design_path]
  puts $svg "</svg>"
  close $svg
  puts "Wrote $::env(MAP_SVG)"
}

finish
