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
  wire_spare $mux [list A0 $inv_net S [nearest_net $eq_nets $mux_xy] A1 $fo_input]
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
lassign [pick $free mux2 [list [net_points $strobe_nets] [net_points $wdata_nets] [list [inst_xy $flop]]]] free mux span
if {$mux eq ""} {
  eco_fail "$part: no free MUX2"
}
record $part "MUX2 (S strobe, A0 bit, A1 wdata)" $mux $span
set bit_net [pin_net $flop Q]
set mux_xy [inst_xy $mux]
wire_spare $mux [list A0 $bit_net S [nearest_net $strobe_nets $mux_xy] A1 [nearest_net $wdata_nets $mux_xy]]
hook [$flop findITerm D] [output_net $mux eco_no_late_cancel_next]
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

# Each lane's replay, as the scheduler's cancel compare sees it, becomes replay | (bit & iter >= 2)
set lanes {}
while {[dict exists $registers "g_lane\[[llength $lanes]\].u_ctrl.replay"]} {
  lappend lanes [llength $lanes]
}
if {![llength $lanes]} {
  eco_fail "no lane: no register g_lane\[0\].u_ctrl.replay"
}

# A NAND2 list up to 400 um away is still faster than the MUX2 list, whose four select pins in a row cost
# 3 ns at ss
set reach 400.0

# Gate lists, with each gate's pins by role (iteration bits, replay, the new bit, or the output of an
# earlier gate by its place in the list) and the pins that it stands near. The gate that takes replay stands
# by its loads, and the others by the iteration register. An input left out stays on the tie cell.
set recipes {
  "NOR2, INV, NAND2 x2, INV, NAND2" {
    {nor2 {A i1 B i2} {i1 i2}}
    {inv {A i3} {i3}}
    {nand2 {A 0 B 1} {0 1}}
    {nand2 {A 2 B bit} {2}}
    {inv {A replay} {replay}}
    {nand2 {A 4 B 3} {4 replay}}
  }
  "MUX2 x4" {
    {mux2 {S i1 A0 i2 A1 i1} {i1 i2}}
    {mux2 {S 0 A0 i3 A1 0} {i3 0}}
    {mux2 {S 1 A1 bit} {1}}
    {mux2 {S 2 A0 replay A1 2} {replay}}
  }
}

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
  set groups [dict create replay [move_points $replay_net $moves]]
  set nets [dict create replay $replay_net bit $bit_net]
  foreach index {1 2 3} {
    set group [same_signal [pin_net [register $prefix.iter\[$index\]] Q]]
    dict set nets i$index $group
    dict set groups i$index [net_points $group]
  }

  # Take the first gate list whose spares all lie within the spares' reach, else the one whose farthest
  # spare is nearest. The NAND2 list comes first, because four MUX2 select pins in a row cost 3 ns at ss.
  set plan ""
  foreach {name gates} $recipes {
    set pool $free
    set picks {}
    set worst 0.0
    foreach gate $gates {
      lassign $gate kind pins near
      set near_points [lmap label $near {
        expr {[string is integer $label] ? [list [inst_xy [lindex $picks $label 0]]] : [dict get $groups $label]} }]
      lassign [pick $pool $kind $near_points] pool inst span
      if {$inst eq ""} {
        set worst 1e9
        break
      }
      lappend picks [list $inst $span]
      set worst [expr {max($worst, $span)}]
    }
    if {$plan eq "" || $worst < [lindex $plan 2]} {
      set plan [list $name $gates $worst $picks $pool]
    }
    if {$worst <= $reach} {
      break
    }
  }
  lassign $plan name gates worst picks pool
  if {$worst >= 1e9} {
    eco_fail "$part: too few free spares for any gate list"
  }
  set free $pool

  # Wire the gates, the last one driving the replay loads
  set lane_net [new_net "eco_lane${lane}_replay"]
  set outputs {}
  foreach gate $gates pick $picks {
    lassign $gate kind pins
    lassign $pick inst span
    set last [expr {[llength $outputs] == [llength $gates] - 1}]
    lappend outputs [expr {$last ? $lane_net : [output_net $inst "eco_lane${lane}_late[llength $outputs]"]}]
    if {$last} {
      hook [output_pin $inst] $lane_net
    }
  }
  foreach gate $gates pick $picks {
    lassign $gate kind pins
    lassign $pick inst span
    set connections {}
    foreach {pin role} $pins {
      if {[string is integer $role]} {
        set net [lindex $outputs $role]
      } elseif {$role in {replay bit}} {
        set net [dict get $nets $role]
      } else {
        set net [nearest_net [dict get $nets $role] [inst_xy $inst]]
      }
      lappend connections $pin $net
    }
    wire_spare $inst $connections
    record $part "[string toupper $kind] ([join [lmap {pin role} $pins { set _ "$pin $role" }] {, }])" $inst $span
  }
  hang_loads $moves $lane_net $part [inst_xy [lindex $picks end 0]]
  puts "eco map: $part: $name, [llength $moves] loads of [plain [$replay_net getName]] moved\
    ([join [lmap move $moves { pin_name [lindex $move 0] }] {, }]), [llength $stays] stay, farthest spare [format %.1f $worst] um"
  lappend paths [list $part [db_pin [driver $replay_net]] [db_pin [output_pin [lindex $picks end 0]]] [dict keys $ends]]
}

# Buffer the control bit to its far loads. One flop drives gates at every lane and the read data, up to
# 400 um apart, which is past the flop's capacitance limit at the slow corner. Loads near the flop stay
# on it; the others form groups within 300 um (ECO_BIT_GROUP), and each group takes a spare buffer by
# the flop, which drives the group's long wire.
set part "B bit buffers"
set flop_xy [inst_xy $flop]
set group_reach [expr {[info exists ::env(ECO_BIT_GROUP)] ? $::env(ECO_BIT_GROUP) : 300.0}]
set far_loads {}
foreach iterm [$bit_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}
      || [distance [pin_xy $iterm] $flop_xy] <= 50.0} {
    continue
  }
  lappend far_loads [list $iterm [pin_xy $iterm]]
}
set buffers 0
while {[llength $far_loads]} {
  set far_loads [lsort -real -decreasing -command {apply {{a b} {
    expr {[distance [lindex $a 1] $::flop_xy] < [distance [lindex $b 1] $::flop_xy] ? -1 : 1}}}} $far_loads]
  set seed [lindex $far_loads 0 1]
  set group {}
  set rest {}
  foreach load $far_loads {
    lassign $load iterm xy
    if {abs([lindex $xy 0] - [lindex $seed 0]) + abs([lindex $xy 1] - [lindex $seed 1]) <= $group_reach} {
      lappend group $iterm
    } else {
      lappend rest $load
    }
  }
  set far_loads $rest
  lassign [pick $free buf [list [list $flop_xy]]] free buffer span
  if {$buffer eq ""} {
    eco_fail "$part: no free BUF"
  }
  set group_net [new_net "eco_no_late_cancel_buf$buffers"]
  wire_spare $buffer [list A $bit_net]
  hook [output_pin $buffer] $group_net
  foreach iterm $group {
    hook $iterm $group_net
  }
  record $part "BUF ([llength $group] loads)" $buffer $span
  incr buffers
}
puts "eco map: $part: $buffers spare buffers drive the loads of the bit beyond 50 um"

# Buffer the other long nets that the changes made. A net that now reaches a spare more than
# ECO_BUFFER_SPAN um from its driver gets a spare buffer by the driver for its loads beyond 40 um, since
# the drivers of the compare and flip nets are small cells that miss the slew limit over such a wire.
set part "B long nets"
set buffer_span [expr {[info exists ::env(ECO_BUFFER_SPAN)] ? $::env(ECO_BUFFER_SPAN) : 120.0}]
set long_buffers 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match eco_no_late_cancel_buf* $name]} {
    continue
  }
  set source [driver $net]
  if {$source eq "" || [regexp {^spare_\d+_buf_} [[$source getInst] getName]]} {
    continue
  }
  set source_xy [pin_xy $source]
  set reaches_spare 0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE DIODE}} {
      continue
    }
    set span [distance [pin_xy $iterm] $source_xy]
    if {$span > $buffer_span && [regexp {^spare_\d+_} [[$iterm getInst] getName]]} {
      set reaches_spare 1
    }
    if {$span > 40.0} {
      lappend far $iterm
    }
  }
  if {!$reaches_spare} {
    continue
  }
  lassign [pick $free buf [list [list $source_xy]]] free buffer span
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
