# Clock gates split by clock region

source $::env(FLOW_DIR)/clock_query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A gate whose registers lie in several clock regions gets one copy per region, so that each copy and its
# registers stay within one region. Without this the write-buffer slot gates span the die and their registers
# arrive up to 3 ns after the rest.
set gates [clock_gate_insts]
set copies 0
set split_gates 0
foreach gate $gates {
  set output [clock_gate_output $gate]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Group the gate's loads by region
  set groups [dict create]
  foreach iterm [clock_loads $net] {
    lassign [clock_pin_xy $iterm] x y
    dict lappend groups [clock_region $x $y] $iterm
  }
  if {[dict size $groups] < 2} {
    continue
  }
  incr split_gates

  # Keep the largest group on the gate itself
  set largest ""
  dict for {region loads} $groups {
    if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} {
      set largest $region
    }
  }

  # Copy the gate for every other group and move the group's loads onto the copy
  dict for {region loads} $groups {
    if {$region eq $largest} {
      continue
    }
    set name "[$gate getName]_r[string map {, _} $region]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && ![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
      }
    }
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
}
puts "Clock gates: $split_gates of [llength $gates] gates span several clock regions, $copies copies made"

# Place every gate at the middle of its registers
set moved 0
foreach gate [clock_gate_insts] {
  set net [[clock_gate_output $gate] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [clock_loads $net] {
    lassign [clock_pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  incr moved
}
puts "Clock gates: $moved gates placed at the middle of their registers"

# Connect the copies to the supplies and legalize
global_connect
detailed_placement
