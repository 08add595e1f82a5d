# Floorplan and scan target check

# Targets of the specification
set target_utilization 55.0
set utilization_tolerance 5.0
set target_aspect 2.5
set aspect_tolerance 0.15
set routing_margin 10.0
set top_signal_layer met4
set supply_pin_layer met5
set data_channel 55.0
set narrow_gap 8.0
set gcell_pitch 6.9
set top_edge_window {0.7 1.6}
set macro_keep_out 1.0
set spare_reach 150.0
set spare_pitch_limit 200.0
set spare_share_target 3.5
set spare_share_window {2.0 4.5}
set spare_flop_domains {clk clk hclk}
set chain_count 32
set chain_limit 1000
set scan_enable_fanout_limit 64
set row_height 2.72

# Check helpers
source [file join [file dirname [info script]] check_helpers.tcl]

# Read the flow settings and the placed design
foreach name {CHECK_DESIGN CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    report 0 input "$name is not set or names no file"
    finish
  }
}
set settings [dict create]
set config [open $::env(CHECK_CONFIG) r]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
if {[file extension $::env(CHECK_DESIGN)] eq ".odb"} {
  read_db $::env(CHECK_DESIGN)
  set has_attributes 1
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
  set has_attributes 0
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking [$block getName] from $::env(CHECK_DESIGN)"

# Apply a deliberate fault, for the cases that must fail
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Look up a flow setting
proc setting {name} {
  upvar 1 settings settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

# Flow settings
puts "-- flow settings"
report [expr {[setting MAX_ROUTING_LAYER] eq $top_signal_layer}] "top routing layer" "MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER]"
report [expr {[setting MIN_ROUTING_LAYER] eq "met1"}] "lowest routing layer" "MIN_ROUTING_LAYER = [setting MIN_ROUTING_LAYER]"
report [expr {[setting OUTLINE_UTILIZATION] == $target_utilization}] "outline utilization" "OUTLINE_UTILIZATION = [setting OUTLINE_UTILIZATION]"
report [expr {[setting OUTLINE_ASPECT] == $target_aspect}] "outline aspect" "OUTLINE_ASPECT = [setting OUTLINE_ASPECT]"
report [expr {[setting OUTLINE_MARGIN] ne "" && [setting OUTLINE_MARGIN] >= $routing_margin}] "outline margin" "OUTLINE_MARGIN = [setting OUTLINE_MARGIN]"
report [expr {[setting SCAN_CHAIN_COUNT] == $chain_count}] "scan chain count" "SCAN_CHAIN_COUNT = [setting SCAN_CHAIN_COUNT]"
report [expr {[setting SCAN_CHAIN_MAX] ne "" && [setting SCAN_CHAIN_MAX] <= $chain_limit}] "scan chain limit" "SCAN_CHAIN_MAX = [setting SCAN_CHAIN_MAX]"
report [expr {[setting SPARE_PITCH_MAX] ne "" && [setting SPARE_PITCH_MAX] <= $spare_pitch_limit}] "spare pitch" "SPARE_PITCH_MAX = [setting SPARE_PITCH_MAX]"
report [expr {[setting SPARE_SHARE] == $spare_share_target}] "spare share" "SPARE_SHARE = [setting SPARE_SHARE]"
report [expr {[setting GPL_TIMING_DRIVEN] == 1}] "timing-driven placement" "GPL_TIMING_DRIVEN = [setting GPL_TIMING_DRIVEN]"
report [expr {[setting CORNERS] eq "slow fast" && [string match *ss_100C_1v60* [setting SLOW_LIB_FILES]]
  && [string match *ff_* [setting FAST_LIB_FILES]]}] "corners" "CORNERS = [setting CORNERS]"
set hooks {PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL TAPCELL_TCL PDN_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL}
set missing {}
foreach hook $hooks {
  if {[setting $hook] eq ""} {
    lappend missing $hook
  }
}
report [expr {![llength $missing]}] "flow hooks" [expr {[llength $missing] ? "missing $missing" : "[llength $hooks] set"}]

# Outline and utilization
puts "-- outline"
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] "aspect" \
  [format "core %.2f x %.2f um, %.2f:1" $core_width $core_height $aspect]
report [expr {$core_y0 - $die_y0 >= $routing_margin && $core_x0 - $die_x0 >= $routing_margin}] "south and west margins" \
  [format "south %.2f um, west %.2f um" [expr {$core_y0 - $die_y0}] [expr {$core_x0 - $die_x0}]]
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[string match CORE* [$master getType]] && ![string match *SPACER* [$master getType]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $tap_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "utilization" \
  [format "%.1f%% (cells %.0f, taps %.0f, spares %.0f, macros %.0f um2)" $utilization $cell_area $tap_area $spare_area $macro_area]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report [expr {$unplaced == 0}] "placement" "$unplaced instances unplaced"

# Macros: found by master and path
puts "-- macros"
set row {}
set others {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {lbuf.*?(\d+)} [$inst getName] -> word]} {
    lappend row [list $word $inst]
  } else {
    lappend others $inst
  }
}
set row [lmap item [lsort -integer -index 0 $row] { lindex $item 1 }]
report [expr {[llength $row] == 8 && [llength $others] == 3}] "macro count" "[llength $row] line-buffer and [llength $others] other macros"

proc pin_center {inst pin} {
  upvar 1 dbu dbu
  set b [[$inst findITerm $pin] getBBox]
  return [list [um [expr {([$b xMin] + [$b xMax]) / 2}]] [um [expr {([$b yMin] + [$b yMax]) / 2}]]]
}

set inside 1
set on_grid 1
set aligned 1
set overlaps {}
set offsets {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    set inside 0
  }
  lassign [$inst getLocation] lx ly
  if {$lx % 5 || $ly % 5} {
    set on_grid 0
  }
  set offset [expr {fmod($y1, $gcell_pitch)}]
  lappend offsets [format %.2f $offset]
  if {$offset < [lindex $top_edge_window 0] || $offset > [lindex $top_edge_window 1]} {
    set aligned 0
  }
  foreach other $macros {
    if {$other ne $inst} {
      lassign [box $other] ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend overlaps [$inst getName]
      }
    }
  }
}
report $inside "macros in the core" "[llength $macros] macros"
report $on_grid "macros on the manufacturing grid" "origins on 5 nm"
report $aligned "macro top edges" "offsets above the ${gcell_pitch} um routing grid: [lsort -unique $offsets]"
report [expr {![llength $overlaps]}] "macro overlaps" [expr {[llength $overlaps] ? [lsort -unique $overlaps] : "none"}]

# Line-buffer row: one row on the south edge, word order, mirrored pairs
set row_ok [expr {[llength $row] == 8}]
set rotated 1
set row_y [expr {$row_ok ? [lindex [box [lindex $row 0]] 1] : 0}]
set pairs_ok 1
set gaps {}
set ties_ok 1
for {set word 0} {$row_ok && $word < 8} {incr word} {
  set inst [lindex $row $word]
  lassign [box $inst] x0 y0 x1 y1
  if {[lsearch {R90 R270 MXR90 MYR90} [$inst getOrient]] < 0} {
    set rotated 0
  }
  if {abs($y0 - $row_y) > 0.001} {
    set row_ok 0
  }
  set data_x [lindex [pin_center $inst dout0\[0\]] 0]
  set facing_east [expr {$data_x > ($x0 + $x1) / 2}]
  if {$facing_east != ($word % 2 == 0)} {
    set pairs_ok 0
  }
  if {$word > 0} {
    set gap [expr {$x0 - [lindex [box [lindex $row [expr {$word - 1}]]] 2]}]
    lappend gaps [format %.1f $gap]
    if {$gap < ($word % 2 ? $data_channel : $narrow_gap)} {
      set pairs_ok 0
    }
  }
}
foreach inst $macros {
  lassign [pin_center $inst csb1] tie_x tie_y
  if {min($tie_x - $die_x0, $tie_y - $die_y0, $die_x1 - $tie_x, $die_y1 - $tie_y) < $routing_margin} {
    set ties_ok 0
  }
}
report [expr {$row_ok && $row_y - $core_y0 < $row_height}] "line-buffer row" \
  [format "8 macros in word order at y %.2f um, %.2f um above the core edge" $row_y [expr {$row_y - $core_y0}]]
report $rotated "line-buffer rotation" "quarter turn: [lsort -unique [lmap inst $row { $inst getOrient }]]"
report $pairs_ok "mirrored pairs" "port-0 data faces share the wide channels; gaps $gaps um"
report $ties_ok "port-1 tie margin" "every macro's csb1 at least $routing_margin um inside the die"
set faces_ok 1
foreach inst $others {
  lassign [pin_center $inst csb0] px py
  if {$px - $core_x0 < 14 || $core_x1 - $px < 14 || $py - $core_y0 < 14 || $core_y1 - $py < 14} {
    set faces_ok 0
  }
  if {[lsearch {R0 R180 MX MY} [$inst getOrient]] < 0} {
    set faces_ok 0
  }
}
report $faces_ok "region table and log macros" "upright, port-0 control faces away from the core edge"

# Keep-outs: no cell on a macro or in a narrow gap; soft blockages over the data channels
puts "-- keep-outs"
set intruders {}
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box $macro] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $macro_keep_out && $mx0 - $macro_keep_out < $x1 && $y0 < $my1 + $macro_keep_out && $my0 - $macro_keep_out < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
report [expr {![llength $intruders]}] "macro keep-out" "[llength $intruders] cells within $macro_keep_out um of a macro [lrange $intruders 0 4]"
set covered 0
for {set word 1} {[llength $row] == 8 && $word < 8} {incr word 2} {
  lassign [box [lindex $row [expr {$word - 1}]]] - y0 channel_x0 y1
  lassign [box [lindex $row $word]] channel_x1
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$blockage isSoft] && [um [$b xMin]] <= $channel_x0 + 1 && [um [$b xMax]] >= $channel_x1 - 1} {
      incr covered
      break
    }
  }
}
report [expr {$covered == 4}] "channel blockages" "$covered of 4 data channels under soft blockages"

# Pins: north in the array's order, the rest on the east, none south or west
puts "-- pins"
proc bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set found {}
  for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
    lappend found "$name\[$index\]"
  }
  return $found
}
set north_order {}
foreach port {br_wr_valid br_wr_ready br_wr_last br_wr_addr br_wr_data br_rd_valid br_rd_ready br_rd_addr
    br_rsp_valid br_rsp_last br_rsp_data arr_cmd_valid arr_cmd arr_bank arr_row arr_beat arr_set_amp arr_reset_amp
    arr_cancel arr_cancel_bank arr_bank_busy arr_rvalid} {
  lappend north_order {*}[bits $port]
}
set array_bits [llength [bits arr_wdata]]
for {set bit 0} {$bit < $array_bits} {incr bit} {
  lappend north_order "arr_wdata\[$bit\]" "arr_wen\[$bit\]" "arr_rdata\[$bit\]"
}
set east_ports {}
foreach port {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hrdata ahb_hreadyout
    ahb_hresp irq clk rst_n hclk hresetn scan_en scan_mode scan_in scan_out} {
  lappend east_ports {*}[bits $port]
}
set sides [dict create]
set wrong_side {}
set wrong_layer {}
set signal_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $pins {
      foreach b [$bpin getBoxes] {
        if {[[$b getTechLayer] getName] ne $supply_pin_layer} {
          lappend wrong_layer $name
        }
      }
    }
    continue
  }
  incr signal_count
  if {![llength $pins]} {
    lappend wrong_side $name
    continue
  }
  set b [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$b xMin] + [$b xMax]) / 2}]]
  set y [um [expr {([$b yMin] + [$b yMax]) / 2}]]
  set layer [[$b getTechLayer] getName]
  if {abs($y - $die_y1) < 1.0} {
    set side north
  } elseif {abs($x - $die_x1) < 1.0} {
    set side east
  } elseif {abs($y - $die_y0) < 1.0} {
    set side south
  } else {
    set side west
  }
  dict set sides $name [list $side $x $y]
  if {$layer ni {met2 met3}} {
    lappend wrong_layer $name
  }
}
foreach name $north_order {
  if {![dict exists $sides $name] || [lindex [dict get $sides $name] 0] ne "north"} {
    lappend wrong_side $name
  }
}
foreach name $east_ports {
  if {![dict exists $sides $name] || [lindex [dict get $sides $name] 0] ne "east"} {
    lappend wrong_side $name
  }
}
set listed [expr {[llength $north_order] + [llength $east_ports]}]
report [expr {![llength $wrong_side] && $listed == $signal_count}] "pin sides" \
  "[llength $north_order] north, [llength $east_ports] east of $signal_count; misplaced: [lrange $wrong_side 0 5]"
report [expr {![llength $wrong_layer]}] "pin layers" "signals on met2 and met3, supplies on $supply_pin_layer; wrong: [lrange [lsort -unique $wrong_layer] 0 5]"
set out_of_order {}
set previous -1
foreach name $north_order {
  if {[dict exists $sides $name]} {
    set x [lindex [dict get $sides $name] 1]
    if {$x <= $previous} {
      lappend out_of_order $name
    }
    set previous $x
  }
}
report [expr {![llength $out_of_order]}] "north pin order" "west to east as the array's order; out of order: [lrange $out_of_order 0 5]"
set outside_word {}
if {[llength $row] == 8 && $array_bits} {
  set word_bits [expr {$array_bits / 8}]
  for {set bit 0} {$bit < $array_bits} {incr bit} {
    lassign [box [lindex $row [expr {$bit / $word_bits}]]] x0 - x1
    foreach port {arr_wdata arr_wen arr_rdata} {
      set name "$port\[$bit\]"
      if {[dict exists $sides $name]} {
        set x [lindex [dict get $sides $name] 1]
        if {$x < $x0 || $x > $x1} {
          lappend outside_word $name
        }
      }
    }
  }
}
report [expr {![llength $outside_word] && [llength $row] == 8}] "word pins over macros" \
  "every pin of coded word k over line-buffer macro k; outside: [lrange $outside_word 0 5]"

# Routing layers in use
puts "-- routing"
set high_wires 0
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
report [expr {$high_wires == 0}] "signal layers" "$high_wires signal wire shapes above $top_signal_layer"

# Spares: sets, contents, connections, reach and share
puts "-- spares"
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_pin $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc synchronized_reset {net} {
  while {$net ne "NULL"} {
    set driver [output_pin $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {![is_buffer $source]} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set feeder [output_pin [$iterm getNet]]
          if {$feeder ne "" && [regexp {reset.*\.sync[^.]*$} [[$feeder getInst] getName]]} {
            return 1
          }
        }
      }
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}
proc port_reset {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [output_pin $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set sets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)} [$inst getName] -> index kind]} {
    dict lappend sets $index $inst
  }
}
set incomplete {}
set loose_inputs {}
set bad_flops {}
set touchable {}
set centers {}
set channel_sets 0
foreach index [dict keys $sets] {
  set kinds {}
  set domains {}
  set xs {}
  set ys {}
  foreach inst [dict get $sets $index] {
    set master [[$inst getMaster] getName]
    regexp {__([a-z]+[0-9]?)} $master -> kind
    lappend kinds $kind
    lassign [box $inst] x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
    if {$kind eq "sdfrtp"} {
      set domain [clock_domain $inst]
      set reset_net [[$inst findITerm RESET_B] getNet]
      if {$domain ni {clk hclk} || ($domain eq "clk" && ![synchronized_reset $reset_net])
          || ($domain eq "hclk" && ![port_reset $reset_net hresetn])} {
        lappend bad_flops [$inst getName]
      }
      lappend domains $domain
    } else {
      if {$has_attributes && ![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$kind eq "diode"} {
          if {$net ne "NULL"} {
            lappend loose_inputs [$inst getName]
          }
        } elseif {$net eq "NULL" || [output_pin $net] eq "" || [[[[output_pin $net] getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
          lappend loose_inputs [$inst getName]
        }
      }
    }
  }
  foreach kind {nand2 nor2 xor2 mux2 inv buf diode sdfrtp conb} {
    if {$kind ni $kinds} {
      lappend incomplete "$index:$kind"
    }
  }
  if {[lsort $domains] ne $spare_flop_domains} {
    lappend bad_flops "set $index flops on [lsort $domains]"
  }
  lappend centers [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
report [expr {[dict size $sets] > 0 && ![llength $incomplete]}] "spare sets" "[dict size $sets] sets; incomplete: [lrange $incomplete 0 5]"
report [expr {![llength $loose_inputs]}] "spare inputs" "gate inputs tied low, diodes unconnected; wrong: [lrange [lsort -unique $loose_inputs] 0 5]"
report [expr {![llength $bad_flops]}] "spare flops" "two on clk with the synchronized rst_n and one on hclk with hresetn in every set; wrong: [lrange $bad_flops 0 5]"
if {$has_attributes} {
  report [expr {![llength $touchable]}] "spare dont_touch" "[llength $touchable] spare gates without dont_touch"
} else {
  report 0 "spare dont_touch" "a DEF carries no dont_touch; give the check the database"
}
set channels_without {}
for {set word 1} {[llength $row] == 8 && $word < 8} {incr word 2} {
  lassign [box [lindex $row [expr {$word - 1}]]] - y0 channel_x0 y1
  lassign [box [lindex $row $word]] channel_x1
  set found 0
  foreach center $centers {
    lassign $center x y
    if {$x > $channel_x0 && $x < $channel_x1 && $y > $y0 && $y < $y1} {
      set found 1
    }
  }
  if {!$found} {
    lappend channels_without $word
  }
}
report [expr {![llength $channels_without] && [llength $row] == 8}] "channel spares" "a set in every data channel; missing beside macros $channels_without"

# Reach: every logic cell within the limit of a set, by buckets of the reach
set buckets [dict create]
foreach center $centers {
  lassign $center x y
  dict lappend buckets "[expr {int($x / $spare_reach)}],[expr {int($y / $spare_reach)}]" $center
}
set beyond 0
set farthest 0.0
set example ""
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set column [expr {int($x / $spare_reach)}]
  set row_index [expr {int($y / $spare_reach)}]
  set nearest 1e9
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row_index + $dy}]"
      if {[dict exists $buckets $key]} {
        foreach center [dict get $buckets $key] {
          lassign $center cx cy
          set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
      }
    }
  }
  if {$nearest > $spare_reach} {
    incr beyond
    set example [format "%s at %.0f, %.0f um" [$inst getName] $x $y]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
report [expr {$beyond == 0 && [llength $centers]}] "spare reach" \
  [format "%d of %d cells beyond %.0f um, farthest %.1f um %s" $beyond [llength $cells] $spare_reach $farthest $example]
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
report [expr {$share >= [lindex $spare_share_window 0] && $share <= [lindex $spare_share_window 1]}] "spare share" \
  [format "%.2f%% of cell area (%.0f um2)" $share $spare_area]

# Scan chains: traced from scan_in to scan_out through SCD pins
puts "-- scan"
proc next_scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "$chain: no scan_in"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set domains {}
  while {1} {
    set loads [next_scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "$chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $load] || [$block findInst [$load getName]] eq "NULL"} {
      lappend chain_faults "$chain: ends on $load"
      break
    }
    set name [$load getName]
    if {[dict get $scan_flops $name]} {
      lappend chain_faults "$chain: $name is on two chains"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $load
    lappend domains [clock_domain $load]
    set output [$load findITerm Q]
    if {$output eq "NULL"} {
      set output [$load findITerm Q_N]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "$chain: $name drives nothing"
      break
    }
  }
  lappend chain_lengths $length
  set domains [lsort -unique $domains]
  set expected [expr {$chain == $chain_count - 1 ? "hclk" : "clk"}]
  if {$domains ne $expected} {
    lappend chain_faults "$chain: clocks $domains, not $expected"
  }
  if {$last ne "" && [regexp {(^|\.)meta[^.]*$} [$last getName]]} {
    lappend chain_faults "$chain: ends on synchronizer stage [$last getName]"
  }
}
set off_chain 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    incr off_chain
  }
}
report [expr {![llength $chain_faults]}] "scan chains" "[llength $chain_lengths] chains traced; faults: [lrange $chain_faults 0 3]"
report [expr {[llength $chain_lengths] == $chain_count && [tcl::mathfunc::max 0 {*}$chain_lengths] <= $chain_limit}] "chain lengths" \
  "longest [tcl::mathfunc::max 0 {*}$chain_lengths], shortest [tcl::mathfunc::min {*}$chain_lengths 1000000] flops: $chain_lengths"
report [expr {$off_chain == 0}] "chain coverage" "$off_chain of [dict size $scan_flops] scan flops on no chain"
set scan_enable [$block findBTerm scan_en]
set direct_loads [expr {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" ? 1e9 : [llength [[$scan_enable getNet] getITerms]]}]
report [expr {$direct_loads <= $scan_enable_fanout_limit}] "scan_en buffering" "$direct_loads loads on the scan_en port net"

finish
