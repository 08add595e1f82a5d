# Pin placement: array order on the north edge, AHB-Lite, clocks and scan on the east

source $::env(FLOW_DIR)/query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set pin_length 1.0
set tech [ord::get_db_tech]
foreach layer {met2 met3} {
  set tracks($layer) [list [expr {double([[$tech findLayer $layer] getOffset]) / $dbu}] \
    [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]]
}

# Spread pins over a span, one track each at least
proc spread_pins {names lower upper track_offset track_pitch} {
  set count [llength $names]
  set first_track [expr {int(ceil(($lower - $track_offset) / $track_pitch))}]
  set last_track [expr {int(floor(($upper - $track_offset) / $track_pitch))}]
  if {$last_track - $first_track + 1 < $count} {
    utl::error FLW 921 "[lindex $names 0] to [lindex $names end]: $count pins on\
      [expr {$last_track - $first_track + 1}] tracks between $lower and $upper um"
  }
  set step [expr {double($last_track - $first_track + 1) / $count}]
  set positions {}
  set previous [expr {$first_track - 1}]
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {max($previous + 1, $first_track + int(($index + 0.5) * $step))}]
    lappend positions [expr {$track_offset + $track * $track_pitch}]
    set previous $track
  }
  return $positions
}

proc place_north {names lower upper} {
  upvar 1 die_y1 die_y1 pin_length pin_length tracks tracks
  foreach name $names x [spread_pins $names $lower $upper {*}$tracks(met2)] {
    place_pin -pin_name $name -layer met2 -location [list $x $die_y1] -pin_size [list 0.28 $pin_length] -force_to_die_boundary
  }
}

proc place_east {names lower upper} {
  upvar 1 die_x1 die_x1 pin_length pin_length tracks tracks
  foreach name [lreverse $names] y [spread_pins $names $lower $upper {*}$tracks(met3)] {
    place_pin -pin_name $name -layer met3 -location [list $die_x1 $y] -pin_size [list $pin_length 0.3] -force_to_die_boundary
  }
}

proc collect {ports} {
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  return $names
}

# Bridge beats, then array command and status, west of word 0
set row_macros [line_buffer_macros]
lassign [box_um [[lindex $row_macros 0] getBBox]] word0_x0
set bridge_and_command [collect [north_west_pins]]
place_north $bridge_and_command $core_x0 $word0_x0
puts "Pins: [llength $bridge_and_command] bridge and array command pins from $core_x0 to $word0_x0 um"

# Array bits of coded word k over line-buffer macro k
set wdata [port_bits arr_wdata]
set wen [port_bits arr_wen]
set rdata [port_bits arr_rdata]
set word_bits [expr {[llength $wdata] / [llength $row_macros]}]
foreach inst $row_macros {
  set word [lsearch $row_macros $inst]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set names {}
  for {set bit [expr {$word * $word_bits}]} {$bit < ($word + 1) * $word_bits} {incr bit} {
    lappend names [lindex $wdata $bit] [lindex $wen $bit] [lindex $rdata $bit]
  }
  place_north $names $x0 $x1
  puts [format "Pins: word %d, bits %d to %d, from %.2f to %.2f um" $word [expr {$word * $word_bits}] \
    [expr {($word + 1) * $word_bits - 1}] $x0 $x1]
}

# East edge above the row: AHB-Lite and hclk on top, clk at mid-height, scan below
lassign [box_um [[lindex $row_macros end] getBBox]] - - - row_top
set middle [expr {($die_y0 + $die_y1) / 2}]
set ahb [collect {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hrdata ahb_hreadyout ahb_hresp irq hclk hresetn}]
place_east $ahb [expr {$middle + 20}] [expr {$core_y1 - 10}]
place_east {clk rst_n} [expr {$middle - 1}] [expr {$middle + 1}]
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
set scan {scan_mode scan_en}
foreach in $scan_in out $scan_out {
  lappend scan $in $out
}
place_east $scan [expr {$row_top + 10}] [expr {$middle - 20}]
puts "Pins: [llength $ahb] AHB-Lite pins, clk at [format %.2f $middle] um, [llength $scan] scan pins on the east edge"
