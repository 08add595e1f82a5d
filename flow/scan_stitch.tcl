# Scan chains stitched by location

source $::env(FLOW_DIR)/query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set chain_count $::env(SCAN_CHAIN_COUNT)
set chain_limit $::env(SCAN_CHAIN_MAX)
set clk_chains [expr {$chain_count - 1}]

# Collect the scan flops by clock domain
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$domain'"
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend flops $domain [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $inst]
}
set clk_total [llength [dict get $flops clk]]
set hclk_total [llength [dict get $flops hclk]]
if {$clk_total > $clk_chains * $chain_limit || $hclk_total > $chain_limit} {
  utl::error FLW 941 "$clk_total clk and $hclk_total hclk flops do not fit $chain_count chains of $chain_limit"
}

# Order flops along horizontal bands, alternating direction
proc serpentine {items band_count} {
  upvar 1 core_y0 core_y0 core_y1 core_y1
  set band_height [expr {($core_y1 - $core_y0) / $band_count}]
  set ordered {}
  for {set band 0} {$band < $band_count} {incr band} {
    set members {}
    foreach item $items {
      if {min($band_count - 1, int(([lindex $item 1] - $core_y0) / $band_height)) == $band} {
        lappend members $item
      }
    }
    set members [lsort -real -index 0 $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

# Cut the ordered flops into chains of equal length
set clk_bands 8
set hclk_bands 4
set chains {}
set ordered [serpentine [dict get $flops clk] $clk_bands]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $clk_total / $clk_chains}]
  set last [expr {($chain + 1) * $clk_total / $clk_chains - 1}]
  lappend chains [lmap item [lrange $ordered $first $last] { lindex $item 2 }]
}
lappend chains [lmap item [serpentine [dict get $flops hclk] $hclk_bands] { lindex $item 2 }]

proc is_first_sync_stage {inst} {
  return [regexp {(^|\.)meta[^.]*$} [$inst getName]]
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$output getNet]
}

# Remove a tie or buffer that drives nothing, and what fed it
proc remove_unloaded {inst} {
  set master [$inst getMaster]
  if {![is_buffer_master $master] && [$master getName] ne "sky130_fd_sc_hd__conb_1"} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Falling-edge flops go first in a chain; no chain ends on a synchronizer's first stage
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set falling {}
  set rising {}
  foreach inst $members {
    if {[regexp {__s[a-z]*df[a-z]*n_\d+$} [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set members [concat $falling $rising]
  if {[is_first_sync_stage [lindex $members end]]} {
    for {set index [expr {[llength $members] - 2}]} {$index > 0} {incr index -1} {
      if {![is_first_sync_stage [lindex $members $index]]} {
        break
      }
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }

  # Connect scan_in, the chain and scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out_net
  lassign [box_um [[lindex $members end] getBBox]] x y
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $members]
  puts "Scan: chain $chain, [llength $members] flops, [expr {$chain == $chain_count - 1 ? "hclk" : "clk"}]"
}
global_connect
puts "Scan: [llength $lengths] chains, longest [tcl::mathfunc::max {*}$lengths] flops, shortest [tcl::mathfunc::min {*}$lengths]"
