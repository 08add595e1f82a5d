# Outline from the synthesized cell area

source $::env(FLOW_DIR)/scan_cells.tcl
source $::env(FLOW_DIR)/query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site [$site_master getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set row_macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {lbuf} [$inst getName]]} {
      set row_macro_height [expr {double([$master getWidth]) / $dbu}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
if {$row_macro_height == 0.0} {
  utl::error FLW 901 "No line-buffer macro found by name"
}

# Size the core: cells, scan growth, spares, taps and macros at the target utilization.
# Taps stand every two tap distances in a row, staggered row by row, wherever no macro is.
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set spare_area [expr {$::env(SPARE_SHARE) / 100.0 * $cell_area}]
set tap_area [expr {double([$site_master getWidth]) * [$site_master getHeight] / ($dbu * $dbu)}]
set tap_distance 14.0
set tap_share [expr {$tap_area / (2 * $tap_distance * $row_height)}]
set core_area [expr {($cell_area + $scan_growth + $spare_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set core_width [expr {sqrt($core_area * $::env(OUTLINE_ASPECT))}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Widen the core, keeping its height, where a few percent more width puts the column beside the row
lassign [width_budget] column_width width_budget
puts [format "Outline: width budget %.2f um (column %.2f, channel %.2f, row %.2f) against %.2f um from the area" \
  $width_budget $column_width $::env(MACRO_DATA_CHANNEL) [line_buffer_row_width] $core_width]
if {$core_width < $width_budget && $width_budget <= (1 + $::env(OUTLINE_WIDENING) / 100.0) * $core_width} {
  puts [format "Outline: core widened by %.1f%% for the west column" [expr {100 * ($width_budget / $core_width - 1)}]]
  set core_width $width_budget
}

# Widen the core where the row and the bridge pins west of it would not fit
set met2_pitch [expr {double([[[ord::get_db_tech] findLayer met2] getPitch]) / $dbu}]
set west_pin_count 0
foreach port [north_west_pins] {
  incr west_pin_count [llength [port_bits $port]]
}
set narrowest_core [expr {[line_buffer_row_width] + $west_pin_count * $met2_pitch}]
if {$core_width < $narrowest_core} {
  puts [format "Outline: core widened from %.2f to %.2f um for the row and %d pins west of it" \
    $core_width $narrowest_core $west_pin_count]
  set core_width $narrowest_core
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Place the row macros' top edges just above a global routing cell line, within one row of the core's south edge
set margin $::env(OUTLINE_MARGIN)
set gcell_pitch [expr {15 * $met2_pitch}]
set top_edge_offset 1.1
set south_margin [expr {ceil($margin / $row_height) * $row_height}]
while {fmod($top_edge_offset - $south_margin - $row_macro_height + 1000 * $gcell_pitch, $gcell_pitch) > $row_height - 0.5} {
  set south_margin [expr {$south_margin + $row_height}]
}
set west_margin [expr {ceil($margin / $site_width) * $site_width}]

# Set the die and core for initialize_floorplan
set core_x0 $west_margin
set core_y0 $south_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]
unset -nocomplain ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$core_x0 $core_y0 $core_x1 $core_y1"

puts [format "Outline: cells %.0f um2, scan growth %.0f um2, spares %.0f um2, macros %.0f um2, tap share %.2f%%" \
  $cell_area $scan_growth $spare_area $macro_area [expr {100 * $tap_share}]]
puts [format "Outline: core %.2f x %.2f um (%.3f mm2, aspect %.2f), die %.2f x %.2f um, south margin %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$core_width / $core_height}] \
  $die_width $die_height $south_margin]
