# Buffers at the SRAM input pins

# Drive every SRAM input from a buffer beside its pin. The pins lie on met4 along the macro sides, up to 480 um
# down a data channel from their registers, and a long met4 run into such a pin breaks the side-area antenna
# rule, which the router's own check does not count because it credits the driver's diffusion through met4.
source $::env(FLOW_DIR)/query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffer_distance 40.0
set pin_offset [expr {$::env(MACRO_HALO) + 3.0}]
set inserted 0
set ::sram_pin_nets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$macro getBBox]] macro_x0 macro_y0 macro_x1 macro_y1
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [regexp {^clk} [[$iterm getMTerm] getName]]} {
      continue
    }

    # Skip tie nets and loads already near their driver
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    set pin_y [expr {double($pin_y) / $dbu}]
    lassign [box_um [$driver getBBox]] driver_x0 driver_y0 driver_x1 driver_y1
    set distance [expr {abs(($driver_x0 + $driver_x1) / 2 - $pin_x) + abs(($driver_y0 + $driver_y1) / 2 - $pin_y)}]
    if {$distance < $pin_buffer_distance} {
      continue
    }

    # Step out of the macro from the nearest side
    set sides [list [list [expr {$pin_x - $macro_x0}] [expr {$macro_x0 - $pin_offset - 2.0}] $pin_y] \
      [list [expr {$macro_x1 - $pin_x}] [expr {$macro_x1 + $pin_offset}] $pin_y] \
      [list [expr {$pin_y - $macro_y0}] $pin_x [expr {$macro_y0 - $pin_offset - 3.0}]] \
      [list [expr {$macro_y1 - $pin_y}] $pin_x [expr {$macro_y1 + $pin_offset}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] - buffer_x buffer_y
    set pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name == [[$iterm getMTerm] getName]"]
    lappend ::sram_pin_nets [$net getName]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pin \
      -location [list $buffer_x $buffer_y] -buffer_name sram_pin_buffer -net_name sram_pin_net]
    set_dont_touch [list [get_full_name $buffer] [get_full_name [get_nets -of_objects $pin]]]
    lappend ::sram_pin_nets [get_full_name [get_nets -of_objects $pin]]
    incr inserted
  }
}
puts "SRAM pins: $inserted input buffers placed beside their pins"
