# Spare cells on a grid and in every macro channel

source $::env(FLOW_DIR)/query.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set halo $::env(MACRO_HALO)

# Contents of a set: gates, antenna diodes and resettable scan flops, two on clk and one on hclk
set gate_kinds {nand2_2 nand2_2 nor2_2 nor2_2 xor2_1 xor2_1 mux2_1 mux2_1 inv_2 inv_2 buf_2 buf_2}
set diode_kinds {diode_2 diode_2}
set flop_kind sdfrtp_1
set flop_domains {clk clk hclk}
set set_area 0.0
foreach kind [concat $gate_kinds $diode_kinds [lrepeat [llength $flop_domains] $flop_kind] conb_1] {
  set master [$db findMaster sky130_fd_sc_hd__$kind]
  set set_area [expr {$set_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Measure the logic and the room left for it
set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [box_um [$inst getBBox]]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set free_area [expr {$free_area - ($x1 - $x0) * ($y1 - $y0)}]
}

# Pick the pitch that gives the target share, no wider than the limit
set pitch [expr {sqrt($free_area * $set_area / ($::env(SPARE_SHARE) / 100.0 * $cell_area))}]
set pitch [expr {min($pitch, $::env(SPARE_PITCH_MAX))}]
puts [format "Spares: set of %.1f um2, pitch %.1f um over %.0f um2 of cells" $set_area $pitch $cell_area]

proc inside_macro {x y margin} {
  upvar 1 macro_boxes macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Move a point that falls on a macro to the nearest side of it, or drop it where another macro is
proc clear_of_macros {x y margin} {
  upvar 1 macro_boxes macro_boxes core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      set sides [list [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
        [list [expr {$x1 + $margin - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
        [list [expr {$y1 + $margin - $y}] $x [expr {$y1 + $margin}]]]
      foreach side [lsort -real -index 0 $sides] {
        lassign $side - side_x side_y
        if {$side_x > $core_x0 && $side_x < $core_x1 && $side_y > $core_y0 && $side_y < $core_y1
            && ![inside_macro $side_x $side_y $margin]} {
          return [list $side_x $side_y]
        }
      }
      return {}
    }
  }
  return [list $x $y]
}

# Grid points in the open core; points that fall on a macro move beside it unless others are near
set macro_clearance [expr {$halo + 20}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set column_pitch [expr {($core_x1 - $core_x0) / $columns}]
set row_pitch [expr {($core_y1 - $core_y0) / $rows}]
set locations {}
set moved {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * $column_pitch}]
    set y [expr {$core_y0 + ($row + 0.5) * $row_pitch}]
    set point [clear_of_macros $x $y $macro_clearance]
    if {$point eq [list $x $y]} {
      lappend locations [list $x $y grid]
    } elseif {[llength $point]} {
      lappend moved $point
    }
  }
}
foreach point $moved {
  lassign $point x y
  set crowded 0
  foreach location $locations {
    if {hypot($x - [lindex $location 0], $y - [lindex $location 1]) < 0.75 * $pitch} {
      set crowded 1
    }
  }
  if {!$crowded} {
    lappend locations [list $x $y grid]
  }
}

# Channel points: along the middle of every gap between macros wide enough for rows
foreach first $macro_boxes {
  foreach second $macro_boxes {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set overlap_low [expr {max($ay0, $by0)}]
    set overlap_high [expr {min($ay1, $by1)}]
    set gap [expr {$bx0 - $ax1}]
    if {$gap >= 14 + 2 * $halo && $gap < $pitch && $overlap_high - $overlap_low > $pitch / 2} {
      set count [expr {max(1, int(round(($overlap_high - $overlap_low) / $row_pitch)))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend locations [list [expr {($ax1 + $bx0) / 2}] \
          [expr {$overlap_low + ($index + 0.5) * ($overlap_high - $overlap_low) / $count}] channel]
      }
    }
    set overlap_low [expr {max($ax0, $bx0)}]
    set overlap_high [expr {min($ax1, $bx1)}]
    set gap [expr {$by0 - $ay1}]
    if {$gap >= 14 + 2 * $halo && $gap < $pitch && $overlap_high - $overlap_low > $pitch / 2} {
      set count [expr {max(1, int(round(($overlap_high - $overlap_low) / $column_pitch)))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend locations [list [expr {$overlap_low + ($index + 0.5) * ($overlap_high - $overlap_low) / $count}] \
          [expr {($ay1 + $by0) / 2}] channel]
      }
    }
  }
}

# Add a set wherever the first placement left a cell out of reach, with room for later moves
set reach [expr {0.8 * $::env(SPARE_REACH)}]
set buckets [dict create]
foreach location $locations {
  lassign $location x y
  dict lappend buckets "[expr {int($x / $reach)}],[expr {int($y / $reach)}]" [list $x $y]
}
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set column [expr {int($x / $reach)}]
  set row [expr {int($y / $reach)}]
  set covered 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {[dict exists $buckets $key]} {
        foreach point [dict get $buckets $key] {
          lassign $point px py
          if {hypot($x - $px, $y - $py) <= $reach} {
            set covered 1
          }
        }
      }
    }
  }
  if {!$covered} {
    lappend locations [list $x $y gap]
    dict lappend buckets "$column,$row" [list $x $y]
    incr added
  }
}

# Domain nets for the spare flops
set clock_nets [dict create clk [port_root_net clk] hclk [port_root_net hclk]]
set reset_nets [dict create clk [domain_reset_net clk] hclk [domain_reset_net hclk]]
set scan_enable [$block findNet scan_en]

proc spare_cell {name kind x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$kind] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Build each set in three rows: gates, diodes and tie, flops
set set_index 0
set gate_count 0
set flop_count 0
foreach location $locations {
  lassign $location x y kind
  set prefix spare_$set_index
  set row_y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  set row_y [expr {min(max($row_y, $core_y0 + $row_height), $core_y1 - 2 * $row_height)}]
  set tie [spare_cell ${prefix}_tie conb_1 $x [expr {$row_y + $row_height}]]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm LO] connect $tie_net
  $tie setDoNotTouch 1
  set gate_x $x
  foreach gate $gate_kinds {
    set inst [spare_cell ${prefix}_[lindex [split $gate _] 0]_$gate_count $gate $gate_x $row_y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    set gate_x [expr {$gate_x + double([[$inst getMaster] getWidth]) / $dbu}]
    incr gate_count
  }
  set diode_x [expr {$x + 2}]
  foreach diode $diode_kinds {
    set inst [spare_cell ${prefix}_diode_$gate_count $diode $diode_x [expr {$row_y + $row_height}]]
    $inst setDoNotTouch 1
    set diode_x [expr {$diode_x + 1}]
    incr gate_count
  }
  set flop_x $x
  set indices [dict create]
  foreach domain $flop_domains {
    dict incr indices $domain
    set index [expr {[dict get $indices $domain] - 1}]
    set inst [spare_cell ${prefix}_flop_${domain}_$index $flop_kind $flop_x [expr {$row_y - $row_height}]]
    [$inst findITerm CLK] connect [dict get $clock_nets $domain]
    [$inst findITerm RESET_B] connect [dict get $reset_nets $domain]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SCE] connect $scan_enable
    set flop_x [expr {$flop_x + double([[$inst getMaster] getWidth]) / $dbu}]
    incr flop_count
  }
  incr set_index
}
global_connect
puts [format "Spares: %d sets (%d in channels, %d where cells were out of reach), %d gates and diodes, %d flops" \
  $set_index [llength [lsearch -all -index 2 $locations channel]] $added $gate_count $flop_count]
puts "Spares: clock nets [dict values [dict map {domain net} $clock_nets { $net getName }]],\
  reset nets [dict values [dict map {domain net} $reset_nets { $net getName }]]"
