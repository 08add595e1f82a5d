# Respin changes on free spare cells

source [file join [file dirname [info script]] netlist.tcl]
set_thread_count 4

# Read the routed base and the cell functions
read_liberty $::env(ECO_LIBERTY)
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set registers [collect_registers]
puts "eco map: [dict size $registers] registers in [$block getName] from $::env(ECO_BASE_DB)"

# Apply a deliberate fault, for the cases that must fail
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
  puts "eco map: applying $::env(ECO_EDIT)"
  source $::env(ECO_EDIT)
}

# Find the free spares, whose logic inputs are still on their set's tie cell
set free [dict create]
set spare_total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_} $name] || ![regexp {__([a-z]+[0-9]?)_\d+$} [[$inst getMaster] getName] -> kind]
      || $kind eq "conb"} {
    continue
  }
  if {$kind eq "sdfrtp"} {
    if {![regexp {_flop_([a-z]+)_\d+$} $name -> domain]} {
      continue
    }
    set kind flop_$domain
  }
  incr spare_total
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    set net [$iterm getNet]
    if {$kind eq "diode"} {
      set tied [expr {$tied && $net eq "NULL"}]
    } elseif {$net eq "NULL" || [driver $net] eq ""
        || ![string match *__conb_* [[[[driver $net] getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind [list $inst [inst_xy $inst]]
  }
}
puts "eco map: $spare_total spare cells, free: [join [lmap {kind list} $free { set _ "$kind [llength $list]" }] {, }]"

# Take the free spare of a kind whose farthest group of pins is nearest
proc pick {pool kind groups} {
  if {![dict exists $pool $kind] || ![llength [dict get $pool $kind]]} {
    return [list $pool "" 1e9]
  }
  set best -1
  set best_span 1e9
  set index 0
  foreach spare [dict get $pool $kind] {
    set span 0.0
    foreach points $groups {
      set span [expr {max($span, [nearest_span [lindex $spare 1] $points])}]
      if {$span >= $best_span} {
        break
      }
    }
    if {$span < $best_span} {
      set best $index
      set best_span $span
    }
    incr index
  }
  set chosen [lindex [dict get $pool $kind] $best 0]
  dict set pool $kind [lreplace [dict get $pool $kind] $best $best]
  return [list $pool $chosen $best_span]
}

# Wiring edits. Every net that gains or loses a pin is noted, to be routed again.
set touched [dict create]
set chosen {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}
proc hook {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}
proc wire_spare {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_fail "[$inst getName] has no pin $pin"
    }
    hook $iterm $net
  }
}
proc output_net {inst name} {
  set net [new_net $name]
  hook [output_pin $inst] $net
  return $net
}
proc record {part role inst span} {
  lappend ::chosen [list $part $role $inst $span]
}

# Sort the loads under a net by the registers that they reach. A branch of buffers whose every load
# reaches a changed register moves whole, at its own polarity. Other loads and scan pins stay. Antenna
# diodes stay on the old net, whose wire is checked again after routing.
proc split_loads {part net changed {inverted 0}} {
  set moves {}
  set stays {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} {
      continue
    }
    if {[is_scan_pin $iterm]} {
      lappend stays [pin_name $iterm]
      continue
    }
    set inst [$iterm getInst]
    set kind [buffer_kind $inst]
    if {$kind != 0 && [output_pin $inst] ne "" && [[output_pin $inst] getNet] ne "NULL"} {
      lassign [split_loads $part [[output_pin $inst] getNet] $changed [expr {$inverted ^ ($kind < 0)}]] below below_stays
      if {[llength $below] && ![llength $below_stays]} {
        lappend moves [list $iterm $inverted]
      } else {
        lappend moves {*}$below
        lappend stays {*}$below_stays
      }
      continue
    }
    set ends {}
    if {[is_endpoint $inst]} {
      set ends [list [db_pin $iterm]]
    }
    foreach output [$inst getITerms] {
      if {![is_endpoint $inst] && [$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[dict keys [cone_ends [$output getNet]]]
      }
    }
    set hits [llength [lmap end $ends { expr {[apply $changed $end] ? $end : [continue]} }]]
    if {$hits > 0 && $hits == [llength $ends]} {
      lappend moves [list $iterm $inverted]
    } elseif {$hits == 0} {
      lappend stays [pin_name $iterm]
    } else {
      eco_fail "$part: load [pin_name $iterm] of [plain [$net getName]] reaches changed and unchanged registers alike"
    }
  }
  return [list $moves $stays]
}

# Hang the moving loads on the new net, through a spare inverter where they took the complement
proc hang_loads {moves net part near} {
  set inverted_pins [lmap move $moves { expr {[lindex $move 1] ? [lindex $move 0] : [continue]} }]
  if {[llength $inverted_pins]} {
    lassign [pick $::free inv [list [lmap iterm $inverted_pins { pin_xy $iterm }] [list $near]]] ::free inverter span
    if {$inverter eq ""} {
      eco_fail "$part: no free inverter"
    }
    wire_spare $inverter [list A $net]
    set inverted_net [output_net $inverter "[$net getName]_n"]
    record $part "INV (loads of the complement)" $inverter $span
  }
  foreach move $moves {
    lassign $move iterm inverted
    hook $iterm [expr {$inverted ? $inverted_net : $net}]
  }
}

proc move_points {net moves} {
  return [concat [list [pin_xy [driver $net]]] [lmap move $moves { pin_xy [lindex $move 0] }]]
}

# Endpoints and through pins of the changed paths, for the timing report
set paths {}

# Change A, the stored flip bit of each word becomes eq ? fo : inv
set words {}
while {[dict exists $registers "u_encoder.g_word\[[llength $words]\].u_word.eq5"]} {
  lappend words [llength $words]
}
if {![llength $words]} {
  eco_fail "no word encoder: no register u_encoder.g_word\[0\].u_word.eq5"
}
foreach word $words {
  set part "A word $word"
  set prefix "u_encoder.g_word\[$word\].u_word"

  # Find the cost compare from the flip bit of the coded word
  lassign [logic_source [pin_net [register $prefix.target5\[32\]] D]] inv_net parity
  set eq_nets [same_signal [pin_net [register $prefix.eq5] D]]
  set fo_nets [same_signal [pin_net [register $prefix.flip4] Q]]
  set inv_driver [driver $inv_net]
  if {$inv_driver eq ""} {
    eco_fail "$part: net [plain [$inv_net getName]] has no driver"
  }

  # Check that the compare feeds the coded word alone, and every bit of it
  set coded [dict create]
  for {set bit 0} {$bit <= 32} {incr bit} {
    foreach field {target5 mask5} {
      dict set coded [[register $prefix.$field\[$bit\]] getName]/D 1
    }
  }
  set ends [cone_ends $inv_net]
  lassign [split_loads $part $inv_net {{end} {dict exists $::coded $end}}] moves stays
  if {[llength $stays]} {
    eco_fail "$part: [plain [$inv_net getName]] also feeds [lrange $stays 0 3]"
  }
  set strays [lmap pin [dict keys $ends] { expr {[dict exists $coded $pin] ? [continue] : $pin} }]
  set missing [lmap pin [dict keys $coded] { expr {[dict exists $ends $pin] ? [continue] : $pin} }]
  if {[llength $strays] || [llength $missing]} {
    eco_fail "$part: [plain [$inv_net getName]] does not feed exactly the coded word:\
      other loads [lrange $strays 0 3], missing [lrange $missing 0 3]"
  }
  puts "eco map: $part: inv net [plain [$inv_net getName]] from [pin_name $inv_driver][expr {$parity ? ", inverted" : ""}],\
    [dict size $ends] coded bits"

  # Choose a MUX2 beside the compare, and an inverter on fo where the net holds the complement. The
  # inverter stands by the fo register, so that it and not the register drives the long wire.
  set cut [move_points $inv_net $moves]
  lassign [pick $free mux2 [list $cut [net_points $eq_nets]]] free mux span
  if {$mux eq ""} {
    eco_fail "$part: no free MUX2"
  }
  record $part "MUX2 (S eq, A0 inv, A1 fo)" $mux $span
  if {$parity} {
    lassign [pick $free inv [list [list [pin_xy [driver [lindex $fo_nets 0]]]]]] free inverter span
    if {$inverter eq ""} {
      eco_fail "$part: no free inverter"
    }
    record $part "INV (fo)" $inverter $span
  }

  # Hang the word's loads on the MUX2
  set flip_net [new_net "eco_word${word}_flip"]
  set mux_xy [inst_xy $mux]
  hang_loads $moves $flip_net $part $mux_xy
  if {$parity} {
    wire_spare $inverter [list A [nearest_net $fo_nets [inst_xy $inverter]]]
    set fo_input [output_net $inverter "eco_word${word}_old_flip_n"]
  } else {
    set fo_input [nearest_net $fo_nets $mux_xy]
  }
  # Take the compare from a buffered copy where there is one, since the compare's own gate can be a NOR4
  # that misses the slew limit with one more wire
  set eq_taps [expr {[llength $eq_nets] > 1 ? [lrange $eq_nets 1 end] : $eq_nets}]
  wire_spare $mux [list A0 $inv_net S [nearest_net $eq_taps $mux_xy] A1 $fo_input]
  hook [output_pin $mux] $flip_net
  puts "eco map: $part: [plain [$mux getName]] drives [llength $moves] loads"
  lappend paths [list $part [db_pin $inv_driver] [db_pin [output_pin $mux]] [dict keys $coded]]
}

# Change B, from the CTRL write strobe and write data bit 3
set ctrl_gate [$block findInst u_regs.u_ctrl_gate.u_icg]
if {$ctrl_gate eq "NULL"} {
  eco_fail "no clock gate u_regs.u_ctrl_gate.u_icg"
}
set strobe_nets [same_signal [pin_net $ctrl_gate GATE]]
set wdata_nets [same_signal [pin_net [register u_regs.access_wdata\[3\]] Q]]

# Prove the strobe over the access address, state and direction
set access_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend access_nets [pin_net [register u_regs.access_addr\[$bit\]] Q]
}
lappend access_nets [pin_net [register u_regs.state\[0\]] Q] [pin_net [register u_regs.state\[1\]] Q] \
  [pin_net [register u_regs.access_write] Q]
use_variables $access_nets
set strobe_table [signal_table [lindex $strobe_nets 0]]
if {$strobe_table != [expected_table {10 2 1} {$a == 0 && $b == 1 && $c}]} {
  eco_fail "[plain [[lindex $strobe_nets 0] getName]] at the CTRL clock gate is not the CTRL write strobe"
}

# Hold NO_LATE_CANCEL in a clk spare flop that reloads itself unless the strobe writes it
set part "B control bit"
lassign [pick $free flop_clk [list [net_points $strobe_nets] [net_points $wdata_nets]]] free flop span
if {$flop eq ""} {
  eco_fail "$part: no free clk spare flop"
}
record $part "flop" $flop $span
set bit_net [pin_net $flop Q]
lassign [pick $free mux2 [list [net_points $strobe_nets] [net_points $wdata_nets] [list [inst_xy $flop]]]] free mux span
if {$mux eq ""} {
  eco_fail "$part: no free MUX2"
}
record $part "MUX2 (S strobe, A0 bit, A1 wdata)" $mux $span

# Each lane's replay, as the scheduler's cancel compare sees it, becomes replay | (bit & iter >= 2)
set lanes {}
while {[dict exists $registers "g_lane\[[llength $lanes]\].u_ctrl.replay"]} {
  lappend lanes [llength $lanes]
}
if {![llength $lanes]} {
  eco_fail "no lane: no register g_lane\[0\].u_ctrl.replay"
}

# Gate lists. The gates that read the iteration registers and the one that joins them into iteration >= 2
# stand in one spare set by the registers (A, and B for the two after the first), the gate that adds the
# new bit in a set I, and the gates that add replay by its loads (R). A gate names its pins by role: the
# iteration bits, replay, the new bit, the set's tie-high, or an earlier gate by its place in the list. An
# inverter may be an XOR2 with one input on the tie-high, or a NOR2 or NAND2 with both inputs on one net.
# Wires between sets are driven by NAND2s, inverters and buffers, because a NOR2 or MUX2 output over
# 130 um at the slow corner misses the slew limit. The delay figure in ns ranks the lists.
set inverter_kinds {inv {A @} xor2 {A @ B hi} nand2 {A @ B @} nor2 {A @ B @}}
proc inverter {input} {
  return [string map [list @ $input] $::inverter_kinds]
}
set recipes [list \
  "NAND2" 0.0 [list \
    [list A {nor2 {A i1 B i2}}] [list B [inverter i3]] [list B {nand2 {A 0 B 1}}] [list I {nand2 {A 2 B bit}}] \
    [list R [inverter replay]] [list R {nand2 {A 4 B 3}}]] \
  "NAND2, the bit by replay" 0.05 [list \
    [list A {nor2 {A i1 B i2}}] [list B [inverter i3]] [list B {nand2 {A 0 B 1}}] [list R {nand2 {A 2 B bit}}] \
    [list R [inverter replay]] [list R {nand2 {A 4 B 3}}]] \
  "NAND2, MUX2 for replay" 1.4 [list \
    [list A {nor2 {A i1 B i2}}] [list B [inverter i3]] [list B {nand2 {A 0 B 1}}] [list I {nand2 {A 2 B bit}}] \
    [list R {mux2 {S 3 A0 hi A1 replay}}]] \
  "MUX2 OR" 0.85 [list \
    [list A {mux2 {S i1 A0 i2 A1 hi}}] [list B [inverter i3]] [list B {mux2 {S 1 A0 hi A1 0}}] [list B {buf {A 2}}] \
    [list I {nand2 {A 3 B bit}}] [list R [inverter replay]] [list R {nand2 {A 5 B 4}}]] \
  "MUX2 OR, the bit by replay" 0.9 [list \
    [list A {mux2 {S i1 A0 i2 A1 hi}}] [list B [inverter i3]] [list B {mux2 {S 1 A0 hi A1 0}}] [list B {buf {A 2}}] \
    [list R {nand2 {A 3 B bit}}] [list R [inverter replay]] [list R {nand2 {A 5 B 4}}]] \
  "MUX2 OR, MUX2 for replay" 2.25 [list \
    [list A {mux2 {S i1 A0 i2 A1 hi}}] [list B [inverter i3]] [list B {mux2 {S 1 A0 hi A1 0}}] [list B {buf {A 2}}] \
    [list I {nand2 {A 3 B bit}}] [list R {mux2 {S 4 A0 hi A1 replay}}]]]

# Wire delay per um of the path, for a register at the slow corner, and twice that for the wires between
# sets. An iteration register that drives a set over 135 um away, a replay register one over 200 um away,
# a NAND2 or buffer one over 300 um away, or a final MUX2 replay loads over 120 um away misses the slew
# limit, so such a plan counts 10 ns more. A lane's cost is its delay less its replay's margin in the base,
# so that the lanes with the least margin get the nearest sets.
set wire_ns_per_um 0.0012
set set_reach 350.0
set register_reach 135.0
set replay_reach 200.0
set miss_ns 10.0
set gate_reach 300.0
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc farthest_of {xy points} {
  set span 0.0
  foreach point $points {
    set span [expr {max($span, [manhattan $xy $point])}]
  }
  return $span
}

# Free spares by set, with each set's place
proc free_sets {pool} {
  set sets [dict create]
  dict for {kind spares} $pool {
    foreach spare $spares {
      lassign $spare inst xy
      regexp {^spare_(\d+)_} [$inst getName] -> number
      dict lappend sets $number $kind $inst
      if {![dict exists $::set_places $number]} {
        dict set ::set_places $number $xy
      }
    }
  }
  return $sets
}
set set_places [dict create]

# Take one spare of the first kind a gate allows that a set still has
proc take_gate {kinds_var alternatives} {
  upvar 1 $kinds_var kinds
  foreach {kind pins} $alternatives {
    set index [lsearch -exact $kinds $kind]
    if {$index >= 0} {
      set inst [lindex $kinds [expr {$index + 1}]]
      set kinds [lreplace $kinds $index [expr {$index + 1}]]
      return [list $kind $pins $inst]
    }
  }
  return ""
}

# Try a gate list on a pair of sets, and return the gates or nothing
proc fill_sets {gates sets places} {
  set spares [dict create]
  foreach number [lsort -unique [dict values $places]] {
    dict set spares $number [dict get $sets $number]
  }
  set taken {}
  foreach gate $gates {
    lassign $gate zone alternatives
    set number [dict get $places $zone]
    set kinds [dict get $spares $number]
    set found [take_gate kinds $alternatives]
    if {$found eq ""} {
      return ""
    }
    dict set spares $number $kinds
    if {[string match A* $number]} {
      set number [lindex [dict get $::lane_a [string range $number 1 end]] 0]
    }
    lappend taken [list {*}$found $number]
  }
  return $taken
}

proc drop_spare {pool inst} {
  dict for {kind spares} $pool {
    set index [lsearch -exact -index 0 $spares $inst]
    if {$index >= 0} {
      dict set pool $kind [lreplace $spares $index $index]
      return $pool
    }
  }
  return $pool
}

# The conb of a set drives the tie-high net, which the base leaves open
proc tie_high {number} {
  set block [ord::get_db_block]
  set net [$block findNet spare_${number}_tie_high]
  if {$net eq "NULL"} {
    set tie [$block findInst spare_${number}_tie]
    if {$tie eq "NULL"} {
      eco_fail "spare set $number has no tie cell"
    }
    set net [new_net spare_${number}_tie_high]
    hook [$tie findITerm HI] $net
  }
  return $net
}

# Where each lane's signals are, and the setup margin of its replay in the base at the slow corner
set margins [dict create]
set margins_file [open $::env(ECO_MARGINS)]
foreach line [split [read $margins_file] "\n"] {
  if {[regexp {^(\d+) (-?[0-9.]+)$} $line -> lane slack]} {
    dict set margins $lane $slack
  }
}
close $margins_file
set lane_data [dict create]
foreach lane $lanes {
  set part "B lane $lane"
  set prefix "g_lane\[$lane\].u_ctrl"
  set replay_register [register $prefix.replay]
  set replay_net [pin_net $replay_register Q]

  # Take the loads that reach scheduler registers alone, and leave the lane's own ones on replay
  lassign [split_loads $part $replay_net {{end} {string match u_sched.* $end}}] moves stays
  if {![llength $moves]} {
    eco_fail "$part: no load of replay reaches the scheduler alone"
  }
  set ends [dict create]
  foreach move $moves {
    if {[is_endpoint [[lindex $move 0] getInst]]} {
      dict set ends [db_pin [lindex $move 0]] 1
    }
    foreach output [[[lindex $move 0] getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set ends [dict merge $ends [cone_ends [$output getNet]]]
      }
    }
  }
  set nets [dict create replay $replay_net bit $bit_net]
  set iteration_points {}
  foreach index {1 2 3} {
    set group [same_signal [pin_net [register $prefix.iter\[$index\]] Q]]
    dict set nets i$index $group
    lappend iteration_points [pin_xy [driver [lindex $group 0]]]
  }
  set replay_xy [pin_xy [driver $replay_net]]
  set load_points [concat [lmap move $moves { pin_xy [lindex $move 0] }] [list $replay_xy]]
  if {![dict exists $margins $lane]} {
    eco_fail "$part: no base margin in $::env(ECO_MARGINS)"
  }
  dict set lane_data $lane [list $moves $stays $ends $nets $iteration_points $load_points $replay_xy \
    [dict get $margins $lane] $lane]
}

# Best gate list and pair of sets for a lane in a pool: the least delay, counting the farthest
# iteration register from I, the wire from I to R and the farthest replay load from R
proc plan_lane {pool data {count 1}} {
  lassign $data moves stays ends nets iteration_points load_points replay_xy margin lane
  set sets [free_sets $pool]
  lassign [expr {[dict exists $::lane_a $lane] ? [dict get $::lane_a $lane] : {"" "" ""}}] fixed_set or_kind held
  set near_a {}
  set near_i {}
  set near_r {}
  dict for {number kinds} $sets {
    set xy [dict get $::set_places $number]
    set span_a [farthest_of $xy $iteration_points]
    set span_r [farthest_of $xy $load_points]
    if {$fixed_set eq "" && $span_a <= 2 * $::register_reach} {
      lappend near_a [list $number $xy $span_a]
    }
    if {$span_a <= $::set_reach} {
      lappend near_i [list $number $xy]
    }
    if {$span_r <= $::set_reach} {
      lappend near_r [list $number $xy $span_r]
    }
  }
  if {$fixed_set ne ""} {
    set xy [dict get $::set_places $fixed_set]
    dict set sets A$lane $held
    if {![dict exists $sets $fixed_set]} {
      dict set sets $fixed_set {}
    }
    set near_a [list [list A$lane $xy [farthest_of $xy $iteration_points]]]
  }
  set found {}
  set bound 1e9
  foreach {name delay gates} $::recipes {
    if {$fixed_set ne "" && [lindex $gates 0 1 0] ne $or_kind} {
      continue
    }
    foreach candidate_a $near_a {
      lassign $candidate_a set_a xy_a span_a
      set set_b $set_a
      foreach candidate_i $near_i {
        lassign $candidate_i set_i xy_i
        set weak [manhattan $xy_a $xy_i]
        if {$weak > $::gate_reach} {
          continue
        }
        foreach candidate_r $near_r {
          lassign $candidate_r set_r xy_r span_r
          set between [manhattan $xy_i $xy_r]
          set misses [expr {($span_a > $::register_reach) + ($weak > $::gate_reach) + ([manhattan $xy_r $replay_xy] > $::replay_reach)
            + ($between > $::gate_reach) + ($span_r > ([lindex $gates end 1 0] eq "mux2" ? 120.0 : $::gate_reach))}]
          set cost [expr {$delay - $margin + $::wire_ns_per_um * ($span_a + 2 * ($weak + $between + $span_r))
            + $::miss_ns * $misses}]
          if {$cost >= $bound} {
            continue
          }
          set taken [fill_sets $gates $sets [dict create A $set_a B $set_b I $set_i R $set_r]]
          if {$taken ne ""} {
            lappend found [list $cost $name $taken $span_a $weak $between $span_r [list $set_a $set_i $set_r] $misses]
            if {[llength $found] >= $count} {
              set found [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
              set bound [lindex $found end 0]
            }
          }
        }
      }
    }
  }
  set found [lsort -real -index 0 $found]
  return [expr {$count == 1 ? [lindex $found 0] : $found}]
}

proc take_plan {pool plan} {
  foreach gate [lindex $plan 2] {
    set pool [drop_spare $pool [lindex $gate 2]]
  }
  return $pool
}

proc return_plan {pool plan} {
  foreach gate [lindex $plan 2] {
    lassign $gate kind pins inst
    if {![dict exists $::reserved $inst]} {
      dict lappend pool $kind [list $inst [inst_xy $inst]]
    }
  }
  return $pool
}

# Give each lane a set within 135 um of its iteration registers for the gates that take the first two bits
# (a NOR2, or a MUX2 as an OR where no set in reach has a NOR2 left), an inverter for the third, and the
# NAND2, or MUX2 and buffer, that join them. The lanes with the fewest such sets go first, and a lane that finds them
# full moves one that has another set.
set lane_a [dict create]
set room [dict create]
dict for {number kinds} [free_sets $free] {
  set count [dict create nor2 0 mux2 0 nand2 0 buf 0 inverter 0]
  foreach {kind inst} $kinds {
    if {$kind in {nor2 mux2 nand2 buf}} {
      dict incr count $kind
    } elseif {$kind in {inv xor2}} {
      dict incr count inverter
    }
  }
  dict set room $number $count
}
set choices [dict create]
foreach lane $lanes {
  set near {}
  dict for {number count} $room {
    set span [farthest_of [dict get $set_places $number] [lindex [dict get $lane_data $lane] 4]]
    if {$span <= $register_reach} {
      lappend near [list $number $span]
    }
  }
  dict set choices $lane [lmap item [lsort -real -index 1 $near] { lindex $item 0 }]
}
proc take_room {number} {
  set count [dict get $::room $number]
  if {[dict get $count inverter] == 0} {
    return ""
  }
  if {[dict get $count nor2] > 0 && [dict get $count nand2] > 0} {
    set kind nor2
    dict incr count nor2 -1
    dict incr count nand2 -1
  } elseif {[dict get $count mux2] > 1 && [dict get $count buf] > 0} {
    set kind mux2
    dict incr count mux2 -2
    dict incr count buf -1
  } else {
    return ""
  }
  dict incr count inverter -1
  dict set ::room $number $count
  return $kind
}
proc give_room {number kind} {
  set count [dict get $::room $number]
  if {$kind eq "nor2"} {
    dict incr count nor2
    dict incr count nand2
  } else {
    dict incr count mux2 2
    dict incr count buf
  }
  dict incr count inverter
  dict set ::room $number $count
}
set order [lsort -command {apply {{a b} {
  set na [llength [dict get $::choices $a]]
  set nb [llength [dict get $::choices $b]]
  expr {$na != $nb ? $na - $nb : [lindex [dict get $::lane_data $a] 7] < [lindex [dict get $::lane_data $b] 7] ? -1 : 1}}}} $lanes]
foreach lane $order {
  set placed 0
  foreach pass {nor2 any} {
    foreach number [expr {$placed ? {} : [dict get $choices $lane]}] {
      if {$pass eq "nor2" && [dict get $room $number nor2] == 0} {
        continue
      }
      set kind [take_room $number]
      if {$kind ne ""} {
        dict set lane_a $lane [list $number $kind]
        set placed 1
        break
      }
    }
  }
  foreach number [expr {$placed ? {} : [dict get $choices $lane]}] {
    dict for {other held} $lane_a {
      if {$placed || [lindex $held 0] ne $number} {
        continue
      }
      foreach elsewhere [dict get $choices $other] {
        if {$elsewhere eq $number} {
          continue
        }
        set kind [take_room $elsewhere]
        if {$kind ne ""} {
          give_room $number [lindex $held 1]
          dict set lane_a $other [list $elsewhere $kind]
          dict set lane_a $lane [list $number [take_room $number]]
          set placed 1
          break
        }
      }
    }
  }
  if {!$placed} {
    puts "eco map: B lane $lane: no set within $register_reach um has a free OR gate and inverter"
  }
}
# Hold each lane's gates by the registers out of the pool: the first gate, the inverter (an XOR2 before an
# inverter, since the wire stays in the set), the NAND2 or MUX2 that joins them, and a buffer after a MUX2
set reserved [dict create]
proc hold_kind {kinds_var kind} {
  upvar 1 $kinds_var kinds
  set index [lsearch -exact $kinds $kind]
  set inst [lindex $kinds [expr {$index + 1}]]
  set kinds [lreplace $kinds $index [expr {$index + 1}]]
  return $inst
}
dict for {lane held} $lane_a {
  lassign $held number kind
  set kinds [dict get [free_sets $free] $number]
  set first [hold_kind kinds $kind]
  set inverter_kind [expr {"xor2" in $kinds ? "xor2" : "inv"}]
  set second [hold_kind kinds $inverter_kind]
  set third [hold_kind kinds [expr {$kind eq "nor2" ? "nand2" : "mux2"}]]
  set held [list $kind $first $inverter_kind $second [expr {$kind eq "nor2" ? "nand2" : "mux2"}] $third]
  if {$kind eq "mux2"} {
    lappend held buf [hold_kind kinds buf]
  }
  foreach {held_kind inst} $held {
    set free [drop_spare $free $inst]
    dict set reserved $inst 1
  }
  dict set lane_a $lane [list $number $kind $held]
}
puts "eco map: B lanes: first gates in [join [lmap lane $lanes {
  expr {[dict exists $lane_a $lane] ? "lane $lane set [lindex [dict get $lane_a $lane] 0] ([lindex [dict get $lane_a $lane] 1])" : "lane $lane open"} }] {, }]"

# Plan the lanes in turn, each taking the best plan that the spares left by the others allow. The order
# decides who gets the sets, so try the costliest-first order and 60 shuffles of it with a fixed seed, and
# keep the one that scores best.
proc plan_lanes {pool order} {
  set plans [dict create]
  foreach lane $order {
    set plan [plan_lane $pool [dict get $::lane_data $lane]]
    if {$plan eq ""} {
      return ""
    }
    foreach gate [lindex $plan 2] {
      set pool [drop_spare $pool [lindex $gate 2]]
    }
    dict set plans $lane $plan
  }
  return [list [score [dict values $plans]] $plans $pool]
}

# A set of plans scores by its slew misses, then its costliest lane without them, then the sum
proc score {plans} {
  set misses 0
  set worst -1e9
  set total 0.0
  foreach plan $plans {
    set core [expr {[lindex $plan 0] - $::miss_ns * [lindex $plan 8]}]
    incr misses [lindex $plan 8]
    set worst [expr {max($worst, $core)}]
    set total [expr {$total + $core}]
  }
  return [list $misses $worst $total]
}
proc better {a b} {
  foreach x $a y $b {
    if {$x < $y - 1e-6} {
      return 1
    }
    if {$x > $y + 1e-6} {
      return 0
    }
  }
  return 0
}
set alone {}
foreach lane $lanes {
  set plan [plan_lane $free [dict get $lane_data $lane]]
  if {$plan eq ""} {
    eco_fail "B lane $lane: too few free spares for any gate list within $set_reach um"
  }
  lappend alone [list $lane [lindex $plan 0]]
}
set order [lmap item [lsort -real -decreasing -index 1 $alone] { lindex $item 0 }]
set best [plan_lanes $free $order]
expr {srand(1)}
for {set trial 0} {$trial < 60} {incr trial} {
  set shuffled [lmap lane $order { list [expr {rand()}] $lane }]
  set shuffled [lmap item [lsort -real -index 0 $shuffled] { lindex $item 1 }]
  set result [plan_lanes $free $shuffled]
  if {$result ne "" && ($best eq "" || [better [lindex $result 0] [lindex $best 0]])} {
    set best $result
  }
}
if {$best eq ""} {
  eco_fail "B lanes: too few free spares for all lanes"
}
lassign $best - lane_plans free

# Then plan each pair of lanes again together, trying each lane's ten best plans with the other's best on
# what is left, and keep a pair's new plans where they score better
for {set pass 0} {$pass < 6} {incr pass} {
  set improved 0
  foreach first $lanes {
    foreach second $lanes {
      if {$second <= $first} {
        continue
      }
      set plan_a [dict get $lane_plans $first]
      set plan_b [dict get $lane_plans $second]
      set pool [return_plan [return_plan $free $plan_a] $plan_b]
      set current [score [list $plan_a $plan_b]]
      set choice ""
      foreach {one other} [list $first $second $second $first] {
        foreach candidate [plan_lane $pool [dict get $lane_data $one] 10] {
          set rest [plan_lane [take_plan $pool $candidate] [dict get $lane_data $other]]
          if {$rest eq ""} {
            continue
          }
          set result [score [list $candidate $rest]]
          if {[better $result $current]} {
            set current $result
            set choice [dict create $one $candidate $other $rest]
          }
        }
      }
      if {$choice ne ""} {
        dict for {lane plan} $choice {
          dict set lane_plans $lane $plan
        }
        set free [take_plan [take_plan $pool [dict get $choice $first]] [dict get $choice $second]]
        set improved 1
      }
    }
  }
  if {!$improved} {
    break
  }
}
lassign [score [dict values $lane_plans]] misses worst total
puts [format "eco map: B lanes: %d slew misses estimated, worst lane %.2f ns over its margin, sum %.2f ns" $misses $worst $total]
foreach lane $lanes {
  set part "B lane $lane"
  lassign [dict get $lane_data $lane] moves stays ends nets iteration_points load_points replay_xy margin
  lassign [dict get $lane_plans $lane] cost name taken span_a span_weak span_between span_r zone_sets

  # Wire the gates, the last one driving the replay loads
  set lane_net [new_net "eco_lane${lane}_replay"]
  set outputs {}
  foreach gate $taken {
    set inst [lindex $gate 2]
    set last [expr {[llength $outputs] == [llength $taken] - 1}]
    lappend outputs [expr {$last ? $lane_net : [output_net $inst "eco_lane${lane}_late[llength $outputs]"]}]
    if {$last} {
      hook [output_pin $inst] $lane_net
    }
  }
  foreach gate $taken {
    lassign $gate kind pins inst number
    set connections {}
    foreach {pin role} $pins {
      if {[string is integer $role]} {
        set net [lindex $outputs $role]
      } elseif {$role eq "hi"} {
        set net [tie_high $number]
      } elseif {$role in {replay bit}} {
        set net [dict get $nets $role]
      } else {
        set net [nearest_net [dict get $nets $role] [inst_xy $inst]]
      }
      lappend connections $pin $net
    }
    wire_spare $inst $connections
    set reach [tcl::mathfunc::max 0.0 {*}[lmap {pin net} $connections {
      expr {[driver $net] ne "" ? [manhattan [inst_xy $inst] [pin_xy [driver $net]]] : [continue]} }]]
    record $part "[string toupper $kind] ([join [lmap {pin role} $pins { set _ "$pin $role" }] {, }])" $inst $reach
  }
  hang_loads $moves $lane_net $part [inst_xy [lindex $taken end 2]]
  puts [format "eco map: %s: %s, sets %s, %s and %s, %.0f um to the iteration registers, %.0f and %.0f um\
    between, %.0f um to the replay loads, %.2f ns estimated over a %.2f ns margin; %d loads of %s moved, %d stay" \
    $part $name {*}$zone_sets $span_a $span_weak $span_between $span_r [expr {$cost + $margin}] $margin [llength $moves] \
    [plain [[dict get $nets replay] getName]] [llength $stays]]
  lappend paths [list $part [db_pin [driver [dict get $nets replay]]] [db_pin [output_pin [lindex $taken end 2]]] \
    [dict keys $ends]]
}

# Wire the flop's reload MUX2
set part "B control bit"
set mux_xy [inst_xy $mux]
wire_spare $mux [list A0 $bit_net S [nearest_net $strobe_nets $mux_xy] A1 [nearest_net $wdata_nets $mux_xy]]
hook [$flop findITerm D] [output_net $mux eco_no_late_cancel_next]
set reload_mux $mux
touch $bit_net
puts "eco map: $part: [plain [$flop getName]] holds the bit on [plain [$bit_net getName]],\
  clock [plain [[pin_net $flop CLK] getName]], reset [plain [[pin_net $flop RESET_B] getName]]"
lappend paths [list $part "" [db_pin [$flop findITerm D]] [list [db_pin [$flop findITerm D]]]]

# Find a net that selects CTRL outside MEM, as the read data's case does. CTRL bit 3 reads 0 in the
# base, so the new bit may replace the old read data under it. The select must match in every state,
# also those that no access reaches, because the equivalence check compares the read data register's D.
set part "B read-back"
set read_register [register u_regs.ack_rdata\[3\]]
set read_pin [$read_register findITerm D]
set old_read_net [pin_net $read_register D]
set candidates [cone_nets [lindex $strobe_nets 0] 8]
foreach bit {0 1 2 3} {
  lappend candidates {*}[cone_nets [pin_net [register u_regs.ack_rdata\[$bit\]] D] 8]
}
proc nearest_match {nets table} {
  set found {}
  foreach net $nets {
    set value [signal_table $net]
    foreach inverted {0 1} {
      if {$value >= 0 && ($value ^ ($inverted ? $::mask : 0)) == $table} {
        lappend found [list $net $inverted [distance [pin_xy [lindex [$net getITerms] 0]] [pin_xy $::read_pin]]]
      }
    }
  }
  return [lindex [lsort -real -index 2 $found] 0]
}
set candidates [lsort -unique $candidates]
set select [nearest_match $candidates [expected_table {10 2 1} {$a == 0 && $b != 2}]]
set decode [nearest_match $candidates [expected_table {10 2 1} {$a == 0}]]
set memory [nearest_match $candidates [expected_table {10 2 1} {$b == 2}]]
if {$select eq "" && ($decode eq "" || $memory eq "")} {
  eco_fail "$part: no net selects CTRL outside MEM, and no CTRL decode and MEM state to build one"
}
if {$select ne ""} {
  lassign $select select select_inverted
  puts "eco map: $part: select [plain [$select getName]][expr {$select_inverted ? ", inverted" : ""}]"
  set select_points [net_points [list $select]]
} else {
  lassign $decode decode_net decode_inverted
  lassign $memory memory_net memory_inverted
  puts "eco map: $part: CTRL decode [plain [$decode_net getName]][expr {$decode_inverted ? ", inverted" : ""}],\
    MEM state [plain [$memory_net getName]][expr {$memory_inverted ? ", inverted" : ""}]"
  set select_points [net_points [list $decode_net]]
}
lassign [pick $free mux2 [list $select_points [list [pin_xy [driver $old_read_net]] [pin_xy $read_pin]]]] free mux span
if {$mux eq ""} {
  eco_fail "$part: no free MUX2"
}
record $part "MUX2 (S select, A0 old, A1 bit)" $mux $span

# Build the select as decode AND NOT MEM in one gate. A MUX2 input left on the tie cell gives the 0.
if {$select eq ""} {
  set gate_kind [expr {$decode_inverted && !$memory_inverted ? "nor2" : "mux2"}]
  lassign [pick $free $gate_kind [list $select_points [net_points [list $memory_net]] [list [inst_xy $mux]]]] free gate span
  if {$gate eq ""} {
    eco_fail "$part: no free [string toupper $gate_kind]"
  }
  switch "$decode_inverted$memory_inverted" {
    00 {set connections [list S $memory_net A0 $decode_net]}
    10 {set connections [list A $decode_net B $memory_net]}
    01 {set connections [list S $memory_net A1 $decode_net]}
    11 {set connections [list S $decode_net A0 $memory_net]}
  }
  wire_spare $gate $connections
  record $part "[string toupper $gate_kind] (CTRL decode, not MEM)" $gate $span
  set select [output_net $gate eco_ctrl_read_select]
  set select_inverted 0
}
set read_net [new_net eco_ctrl_read3]
hook $read_pin $read_net
set inputs [expr {$select_inverted ? [list A0 $bit_net A1 $old_read_net] : [list A0 $old_read_net A1 $bit_net]}]
wire_spare $mux [concat $inputs [list S $select]]
hook [output_pin $mux] $read_net
lappend paths [list $part [db_pin [driver $old_read_net]] [db_pin [output_pin $mux]] [list [db_pin $read_pin]]]

# Copy the control bit into spare flops by its far loads. One flop drives gates at every lane and the read
# data, spread over 600 by 400 um around it, and a buffer tree that wide makes the bit arrive 1 ns after
# the iteration registers at the cancel compare. Loads from 50 to 160 um away take a tree of spare
# buffers from the flop. Those beyond form groups within 250 um (ECO_BIT_GROUP), and each group takes the
# free clk spare flop nearest its centre, loaded from the same reload MUX2, so that the copy always equals
# the bit. A copy whose loads would exceed 25 fF drives them through the spare buffer nearest it, since
# the flop also drives its scan successor. The MUX2 drives a spare buffer beside it, the root of a tree to
# the copies. In a tree, a driver drives its loads where they stay within 70 fF (0.19 fF a um of their
# box's half perimeter, 4 fF a pin) and 200 um, or a single load within 150 um. Otherwise it splits them
# in two along their longer side, and each half takes the spare buffer nearest its centre, or half way
# to it where the centre is over 150 um away.
set part "B bit copies"
set flop_xy [inst_xy $flop]
set group_reach [expr {[info exists ::env(ECO_BIT_GROUP)] ? $::env(ECO_BIT_GROUP) : 250.0}]
set buffers 0
proc centre_of {loads} {
  return [list [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 0 }]] / [llength $loads]}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 1 }]] / [llength $loads]}]]
}
proc load_estimate {xy points} {
  set xs [concat [lindex $xy 0] [lmap point $points { lindex $point 0 }]]
  set ys [concat [lindex $xy 1] [lmap point $points { lindex $point 1 }]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {0.19 * $span + 4.0 * [llength $points]}]
}
proc buffer_tree {net xy loads prefix} {
  set points [lmap load $loads { lindex $load 1 }]
  set reach [farthest_of $xy $points]
  if {([llength $loads] > 1 && [load_estimate $xy $points] <= 70.0 && $reach <= 200.0)
      || ([llength $loads] == 1 && $reach <= 150.0)} {
    foreach load $loads {
      hook [lindex $load 0] $net
    }
    return
  }
  if {[llength $loads] == 1} {
    set halves [list $loads]
  } else {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -command [list apply {{axis a b} {
      expr {[lindex $a 1 $axis] < [lindex $b 1 $axis] ? -1 : [lindex $a 1 $axis] > [lindex $b 1 $axis] ? 1 : 0}}} $axis] $loads]
    set middle [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  }
  foreach half $halves {
    set centre [centre_of $half]
    if {[manhattan $centre $xy] > 150.0} {
      set centre [list [expr {([lindex $centre 0] + [lindex $xy 0]) / 2}] [expr {([lindex $centre 1] + [lindex $xy 1]) / 2}]]
    }
    lassign [pick $::free buf [list [list $centre]]] ::free buffer span
    if {$buffer eq ""} {
      eco_fail "$::part: no free BUF"
    }
    set half_net [new_net "${prefix}$::buffers"]
    incr ::buffers
    wire_spare $buffer [list A $net]
    hook [output_pin $buffer] $half_net
    record $::part "BUF ([llength $half] loads)" $buffer $span
    buffer_tree $half_net [inst_xy $buffer] $half $prefix
  }
}
set near_loads {}
set far_loads {}
foreach iterm [$bit_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
    continue
  }
  set span [manhattan [pin_xy $iterm] $flop_xy]
  if {$span > 160.0} {
    lappend far_loads [list $iterm [pin_xy $iterm]]
  } elseif {$span > 50.0} {
    lappend near_loads [list $iterm [pin_xy $iterm]]
  }
}
if {[llength $near_loads]} {
  lassign [pick $free buf [list [list $flop_xy]]] free root span
  if {$root eq ""} {
    eco_fail "$part: no free BUF"
  }
  set root_net [new_net "eco_no_late_cancel_buf$buffers"]
  incr buffers
  wire_spare $root [list A $bit_net]
  hook [output_pin $root] $root_net
  record $part "BUF (loads within 160 um)" $root $span
  buffer_tree $root_net [inst_xy $root] $near_loads eco_no_late_cancel_buf
}
set copies {}
while {[llength $far_loads]} {
  set far_loads [lsort -real -decreasing -command {apply {{a b} {
    expr {[manhattan [lindex $a 1] $::flop_xy] < [manhattan [lindex $b 1] $::flop_xy] ? -1 : 1}}}} $far_loads]
  set seed [lindex $far_loads 0 1]
  set group {}
  set rest {}
  foreach load $far_loads {
    if {[manhattan [lindex $load 1] $seed] <= $group_reach} {
      lappend group $load
    } else {
      lappend rest $load
    }
  }
  set far_loads $rest
  set centre [centre_of $group]
  lassign [pick $free flop_clk [list [list $centre]]] free copy span
  if {$copy eq ""} {
    eco_fail "$part: no free clk spare flop"
  }
  hook [$copy findITerm D] [pin_net $reload_mux X]
  set copy_net [pin_net $copy Q]
  record $part "flop copy ([llength $group] loads)" $copy $span
  if {[load_estimate [inst_xy $copy] [lmap load $group { lindex $load 1 }]] > 25.0} {
    lassign [pick $free buf [list [list [inst_xy $copy]]]] free buffer span
    if {$buffer eq ""} {
      eco_fail "$part: no free BUF"
    }
    wire_spare $buffer [list A $copy_net]
    set copy_net [output_net $buffer "eco_no_late_cancel_copy$buffers"]
    incr buffers
    record $part "BUF (copy's loads)" $buffer $span
  }
  foreach load $group {
    hook [lindex $load 0] $copy_net
  }
  lappend copies [list [$copy findITerm D] [inst_xy $copy]]
}
set far_copies [lmap copy $copies { expr {[manhattan [lindex $copy 1] [inst_xy $reload_mux]] > 50.0 ? $copy : [continue]} }]
if {[llength $far_copies]} {
  lassign [pick $free buf [list [list [inst_xy $reload_mux]]]] free root span
  if {$root eq ""} {
    eco_fail "$part: no free BUF"
  }
  set root_net [new_net "eco_no_late_cancel_next_buf$buffers"]
  incr buffers
  wire_spare $root [list A [pin_net $reload_mux X]]
  hook [output_pin $root] $root_net
  record $part "BUF (reload root)" $root $span
  buffer_tree $root_net [inst_xy $root] $far_copies eco_no_late_cancel_next_buf
}
puts "eco map: $part: [llength $copies] spare flops copy the bit for its loads beyond 50 um, $buffers spare buffers\
  carry the reload to them"

# Buffer the other long nets that the changes made. A net that now reaches a spare more than
# ECO_BUFFER_SPAN um from its driver gets a spare buffer by the driver for its spare loads beyond 40 um,
# since the drivers of the compare and flip nets are small cells that miss the slew limit over such a
# wire. The base loads stay on the driver, so that the base paths keep their delay. A spare inverter that
# drives more than ECO_SPARE_SPAN um gets a spare buffer half way for its loads beyond half that. The lane
# gating and the bit's copies are planned above.
set part "B long nets"
set buffer_span [expr {[info exists ::env(ECO_BUFFER_SPAN)] ? $::env(ECO_BUFFER_SPAN) : 160.0}]
set spare_span [expr {[info exists ::env(ECO_SPARE_SPAN)] ? $::env(ECO_SPARE_SPAN) : 250.0}]
set long_buffers 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^eco_(lane|no_late_cancel)} $name]
      || $net eq $bit_net} {
    continue
  }
  set source [driver $net]
  if {$source eq ""} {
    continue
  }
  set from_spare [regexp {^spare_\d+_} [[$source getInst] getName]]
  set limit [expr {$from_spare ? $spare_span : $buffer_span}]
  set source_xy [pin_xy $source]
  set reaches_spare 0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE DIODE}
        || ![regexp {^spare_\d+_} [[$iterm getInst] getName]]} {
      continue
    }
    set span [manhattan [pin_xy $iterm] $source_xy]
    if {$span > $limit} {
      set reaches_spare 1
    }
    if {$span > ($from_spare ? $limit / 2 : 40.0)} {
      lappend far $iterm
    }
  }
  if {!$reaches_spare} {
    continue
  }
  set place $source_xy
  if {$from_spare} {
    set place [list [expr {([lindex $source_xy 0] + [tcl::mathop::+ {*}[lmap iterm $far { lindex [pin_xy $iterm] 0 }]] / [llength $far]) / 2}] \
      [expr {([lindex $source_xy 1] + [tcl::mathop::+ {*}[lmap iterm $far { lindex [pin_xy $iterm] 1 }]] / [llength $far]) / 2}]]
  }
  lassign [pick $free buf [list [list $place]]] free buffer span
  if {$buffer eq ""} {
    eco_fail "$part: no free BUF for [plain $name]"
  }
  set far_net [new_net "eco_long_buf$long_buffers"]
  wire_spare $buffer [list A $net]
  hook [output_pin $buffer] $far_net
  foreach iterm $far {
    hook $iterm $far_net
  }
  set change [expr {[string match eco_word* $name] || [string match *u_encoder* $name] ? "A" : "B"}]
  record "$change long nets" "BUF ([plain $name], [llength $far] loads)" $buffer $span
  incr long_buffers
}
puts "eco map: $long_buffers spare buffers on long nets"

# Buffer the nets that missed the slew or capacitance limit in an earlier routed round (ECO_REPAIR), with
# the spare buffer nearest the driver if it stands within 50 um. It takes the spare loads of a base net, and the loads beyond 20 um
# of a net that a spare drives.
set repaired 0
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} {
  set repair_file [open $::env(ECO_REPAIR)]
  set repair_names [lsearch -all -inline -not [split [read $repair_file] "\n"] {}]
  close $repair_file
  foreach name $repair_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $touched $name] || [driver $net] eq ""} {
      puts "eco map: repair: [plain $name] is not a net that the respin made or changed, left as it is"
      continue
    }
    set source [driver $net]
    set source_xy [pin_xy $source]
    set from_spare [regexp {^spare_\d+_} [[$source getInst] getName]]
    set moves {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE DIODE}
          && ($from_spare ? [manhattan [pin_xy $iterm] $source_xy] > 20.0 : [regexp {^spare_\d+_} [[$iterm getInst] getName]])} {
        lappend moves $iterm
      }
    }
    if {![llength $moves]} {
      puts "eco map: repair: [plain $name] has no load to move"
      continue
    }
    lassign [pick $free buf [list [list $source_xy]]] pool buffer span
    if {$buffer eq "" || $span > 50.0} {
      puts "eco map: repair: no free BUF within 50 um of the driver of [plain $name], left as it is"
      continue
    }
    set free $pool
    set repair_net [new_net "eco_repair_buf$repaired"]
    wire_spare $buffer [list A $net]
    hook [output_pin $buffer] $repair_net
    foreach iterm $moves {
      hook $iterm $repair_net
    }
    set change [expr {[string match eco_word* $name] || [string match *u_encoder* $name] ? "A" : "B"}]
    record "$change repair" "BUF ([plain $name], [llength $moves] loads)" $buffer $span
    incr repaired
  }
}
puts "eco map: $repaired spare buffers from the repair list"

# The registered host read to the array cancel, which the change must not lengthen
set read_starts {}
dict for {name inst} $registers {
  if {[regexp {^u_host_rd\.(valid_q|ready_d|addr_q\[\d+\])$} $name]} {
    lappend read_starts [db_pin [$inst findITerm CLK]]
  }
}
lappend paths [list "read to arr_cancel" $read_starts "" [list [db_pin [[register u_sched.arr_cancel] findITerm D]]]]

# Report the spares chosen
set report [open $out_dir/spares.txt w]
puts $report "# Generated by flow/eco/map.tcl from $::env(ECO_BASE_DB); do not edit."
puts $report [format "%-14s %-40s %-24s %-10s %-18s %7s  %s" Part Gate Spare Kind Location "Far um" Pins]
set farthest [dict create]
set kinds [dict create]
foreach item $chosen {
  lassign $item part role inst span
  set kind [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? "[[$iterm getMTerm] getName]=[plain [[$iterm getNet] getName]]" : [continue]} }]
  puts $report [format "%-14s %-40s %-24s %-10s %-18s %7.1f  %s" $part $role [$inst getName] $kind \
    [format "(%.1f, %.1f)" {*}[inst_xy $inst]] $span [join $pins " "]]
  set change [lindex $part 0]
  dict set farthest $change [expr {max([expr {[dict exists $farthest $change] ? [dict get $farthest $change] : 0}], $span)}]
  dict incr kinds "$change $kind"
}
foreach change {A B} {
  set used [lmap {key count} $kinds { expr {[lindex $key 0] eq $change ? "[lindex $key 1] $count" : [continue]} }]
  set line [format "# Change %s: %s, farthest %.1f um" $change [join $used {, }] [dict get $farthest $change]]
  puts $report $line
  puts "eco map: [string range $line 2 end]"
}
close $report

# Save the nets to route again, the changed paths and the database
set nets_file [open $out_dir/touched_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
set paths_file [open $out_dir/paths.txt w]
puts $paths_file [join $paths "\n"]
close $paths_file
puts "eco map: [llength $chosen] spares used, [dict size $touched] nets to route again"
write_db $::env(ECO_MAPPED_DB)
