# Macro placement: line-buffer row, region tables and log

source $::env(FLOW_DIR)/query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set channel $::env(MACRO_DATA_CHANNEL)
set narrow_gap $::env(MACRO_NARROW_GAP)
set min_row_width 14.0
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find the macros by master and instance path
set row_macros {}
set log_macros {}
set table_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    if {[regexp {lbuf.*?(\d+)} $name -> word]} {
      lappend row_macros [list $word $inst]
    } else {
      lappend log_macros $inst
    }
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_8x1024_8"} {
    lappend table_macros [list [regexp -nocase {reset} $name] $name $inst]
  }
}
if {[llength $row_macros] != 8 || [llength $log_macros] != 1 || [llength $table_macros] != 2} {
  utl::error FLW 910 "Expected 8 line-buffer, 1 log and 2 region-table macros, found\
    [llength $row_macros], [llength $log_macros] and [llength $table_macros]"
}
set row_macros [lmap item [lsort -integer -index 0 $row_macros] { lindex $item 1 }]
set table_macros [lmap item [lsort -index 0 [lsort -index 1 $table_macros]] { lindex $item 2 }]
set log_macro [lindex $log_macros 0]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Put a macro's top edge just above a global routing cell line
set met2_pitch [expr {double([[[ord::get_db_tech] findLayer met2] getPitch]) / $dbu}]
set gcell_pitch [expr {15 * $met2_pitch}]
proc aligned_bottom {lowest height} {
  upvar 1 gcell_pitch gcell_pitch
  set offset [expr {fmod(1.1 - $lowest - $height + 1000 * $gcell_pitch, $gcell_pitch)}]
  return [expr {round(($lowest + $offset) * 200) / 200.0}]
}

proc snap_to_site {x} {
  upvar 1 site_width site_width
  return [expr {round($x / $site_width) * $site_width}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "Macro %-44s %-6s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

set blockages {}
proc block_gap {x0 y0 x1 y1 kind} {
  upvar 1 blockages blockages
  lappend blockages [list $kind $x0 $y0 $x1 $y1]
}

# Width budget: line-buffer row beside a west column of the other macros
lassign [macro_size [lindex $row_macros 0]] row_macro_height row_macro_width
set row_width [line_buffer_row_width]
lassign [width_budget] column_width width_budget
set alignment_slack [expr {3 * $gcell_pitch}]
set column_height [expr {$channel + $narrow_gap + $alignment_slack}]
foreach inst [concat $table_macros $log_macro] {
  lassign [macro_size $inst] width height
  set column_height [expr {$column_height + $height}]
}
set west_column [expr {$core_width >= $width_budget - 0.01 && $core_height >= $column_height + $min_row_width}]
puts [format "Width budget: column %.2f + channel %.2f + row %.2f = %.2f um against core width %.2f um: %s" \
  $column_width $channel $row_width $width_budget $core_width \
  [expr {$west_column ? "west column" : "second tier over the west end of the row"}]]

# Line-buffer row on the south edge, mirrored pairs with port-0 data faces on the wide channel
if {$west_column} {
  set row_x [snap_to_site [expr {$core_x0 + $column_width + $channel}]]
  if {$core_x1 - ($row_x + $row_width) < $min_row_width} {
    set row_x [expr {$core_x1 - $row_width}]
  }
} else {
  set row_x [expr {$core_x1 - $row_width}]
}
set row_y [aligned_bottom $core_y0 $row_macro_height]
if {$row_y - $core_y0 > $row_height} {
  utl::error FLW 911 "The core's south edge does not put the row's top edge on the routing grid"
}
for {set word 0} {$word < 8} {incr word} {
  set x [expr {$row_x + $word * $row_macro_width + (($word + 1) / 2) * $channel + ($word / 2) * $narrow_gap}]
  set orientation [expr {$word % 2 ? "R270" : "MYR90"}]
  place_at [lindex $row_macros $word] $x $row_y $orientation
  if {$word % 2} {
    block_gap [expr {$x - $channel}] $row_y $x [expr {$row_y + $row_macro_height}] soft
  } elseif {$word > 0} {
    block_gap [expr {$x - $narrow_gap}] $row_y $x [expr {$row_y + $row_macro_height}] hard
  }
}
set row_top [expr {$row_y + $row_macro_height}]

# Region tables and log: a west column, or a second tier over the west end of the row
lassign $table_macros set_table reset_table
lassign [macro_size $set_table] table_width table_height
lassign [macro_size $log_macro] log_width log_height
if {$west_column} {
  set y [aligned_bottom $core_y0 $table_height]
  place_at $set_table $core_x0 $y R180
  set set_top [expr {$y + $table_height}]
  set y [aligned_bottom [expr {$set_top + $channel}] $table_height]
  place_at $reset_table $core_x0 $y MY
  block_gap $core_x0 $set_top [expr {$core_x0 + $table_width}] $y soft
  set reset_top [expr {$y + $table_height}]
  set y [aligned_bottom [expr {$reset_top + $narrow_gap}] $log_height]
  place_at $log_macro $core_x0 $y R180
  block_gap $core_x0 $reset_top [expr {$core_x0 + $log_width}] $y soft
} else {
  set y [aligned_bottom [expr {$row_top + $channel}] $table_height]
  place_at $set_table $row_x $y R180
  set x [snap_to_site [expr {$row_x + $table_width + $channel}]]
  place_at $reset_table $x $y MX
  block_gap [expr {$row_x + $table_width}] $y $x [expr {$y + $table_height}] soft
  set x [snap_to_site [expr {$x + $table_width + $narrow_gap}]]
  place_at $log_macro $x [aligned_bottom [expr {$row_top + $channel}] $log_height] R180
  block_gap [expr {$x - $narrow_gap}] $y $x [expr {$y + $log_height}] soft
}

# Fix the macros and block their gaps. Only the row's narrow gaps, too narrow for rows and taps, are
# blocked hard; a hard blockage over rows would cover their taps.
foreach inst [concat $row_macros $table_macros $log_macro] {
  $inst setPlacementStatus FIRM
}
foreach gap $blockages {
  lassign $gap kind x0 y0 x1 y1
  if {$kind eq "soft"} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  } else {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

# Keep each pair's line-buffer registers at the mouth of its data channel, close to the port-0 pins
set register_depth $channel
set register_reach 100.0
set groups {}
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [box_um [[lindex $row_macros [expr {2 * $pair}]] getBBox]] - - channel_x0
  lassign [box_um [[lindex $row_macros [expr {2 * $pair + 1}]] getBBox]] channel_x1
  set region [odb::dbRegion_create $block line_buffer_pair_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int(($channel_x0 - $register_reach) * $dbu)}] [expr {int(($row_top + $::env(MACRO_HALO)) * $dbu)}] \
    [expr {int(($channel_x1 + $register_reach) * $dbu)}] [expr {int(($row_top + $register_depth) * $dbu)}]
  lappend groups [odb::dbGroup_create $region line_buffer_pair_$pair]
}
set grouped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {^u_lbuf\.g_word\\?\[(\d+)\\?\]\.} [$inst getName] -> word]} {
    [lindex $groups [expr {$word / 2}]] addInst $inst
    incr grouped
  }
}
puts "Regions: $grouped line-buffer registers kept at the mouths of the data channels"

