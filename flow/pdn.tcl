# Power grid: met1 rails, met4 and met5 straps, straps over the rotated macros' rings

source $::env(FLOW_DIR)/query.tcl

# Connect cell and SRAM supplies
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid with its supply pins on the met5 straps
set strap_width 1.6
set met4_pitch 54.28
set met5_pitch 108.8
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset 20

# Lay met5 straps over the met4 ring sides of the rotated row macros
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_macro [lindex [line_buffer_macros] 0]
lassign [box_um [$row_macro getBBox]] - row_y0
lassign [box_um [[ord::get_db_block] getCoreArea]] - core_y0 - core_y1
set master [$row_macro getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set sides {}
foreach pin {vccd1 vssd1} start {POWER GROUND} {
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        lappend sides [list [expr {$row_y0 - $core_y0 + $macro_width - ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $start]
      }
    }
  }
}
# Draw each pair of ring straps once: a pitch over the core height leaves one set
set bands {}
foreach {lower upper} [lsort -real -index 0 $sides] {
  lassign $lower lower_center start
  set upper_center [lindex $upper 0]
  set spacing [expr {$upper_center - $lower_center - $strap_width}]
  add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -spacing $spacing -starts_with $start \
    -offset $lower_center -pitch [expr {2 * ($core_y1 - $core_y0)}] -extend_to_boundary
  lappend bands [list [expr {$lower_center - $strap_width - $spacing}] [expr {$upper_center + $strap_width + $spacing}]]
}

# Offset the other met5 straps clear of the ring straps
set offset 0.0
while {$offset < $met5_pitch / 2} {
  set clear 1
  for {set center $offset} {$center < $core_y1 - $core_y0} {set center [expr {$center + $met5_pitch / 2}]} {
    foreach band $bands {
      lassign $band band_low band_high
      if {$center + $strap_width / 2 > $band_low && $center - $strap_width / 2 < $band_high} {
        set clear 0
      }
    }
  }
  if {$clear} {
    break
  }
  set offset [expr {$offset + 0.68}]
}
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset $offset -extend_to_boundary

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join every other macro's ring from the met5 straps above it
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
