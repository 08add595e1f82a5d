# Late change reach

# Spare reach
set reach 150.0
set root_dir [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set design [setting LATE_CHANGE_DESIGN $root_dir/build/flow/results/sky130hd/wve/base/5_route.odb]
set liberty [setting LATE_CHANGE_LIBERTY \
  [file join [setting PDK_ROOT /opt/pdk] sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]]
set table_file [setting LATE_CHANGE_TABLE $root_dir/build/late_change/late_change_reach.txt]

# Check helpers
source [file join [file dirname [info script]] check_helpers.tcl]
proc give_up {item detail} {
  report 0 $item $detail
  finish
}

# Read the routed design and the cell functions
foreach file [list $design $liberty] {
  if {![file exists $file]} {
    give_up input "$file does not exist"
  }
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [setting LATE_CHANGE_LEFS ""] {
    read_lef $lef
  }
  read_def $design
}
read_liberty $liberty
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking [$block getName] from $design"

# Apply a deliberate fault, for the cases that must fail
if {[setting LATE_CHANGE_EDIT ""] ne ""} {
  puts "Applying $::env(LATE_CHANGE_EDIT)"
  source $::env(LATE_CHANGE_EDIT)
}

# Netlist walks
proc master_of {iterm} {
  return [regsub {^sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] {}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers give 1, inverters -1, logic 0
proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clkinv|inv)[a-z]*_\d+$} $master]} {
    return -1
  }
  if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_\d+$} $master]} {
    return 1
  }
  return 0
}
proc is_scan_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SCD SCE}}]
}

# Antenna diodes that repair hung on a net load it without reading it
proc is_diode_pin {iterm} {
  return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Registers by their RTL names, which synthesis keeps on the instances
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\$" $name] > 0 && [$inst findITerm D] ne "NULL"} {
    dict set registers [regsub {\$[A-Za-z0-9_]*$} [plain $name] {}] $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    give_up netlist "no register $name"
  }
  return [dict get $registers $name]
}
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    give_up netlist "register [plain [$inst getName]] drives nothing from Q"
  }
  return [$iterm getNet]
}
proc input_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    give_up netlist "register [plain [$inst getName]] has no D net"
  }
  return $net
}

# Walk back through buffers and inverters to the first logic output, counting inversions
proc logic_source {net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [output_pin $net]
    if {$source eq ""} {
      break
    }
    set kind [buffer_kind [$source getInst]]
    if {$kind == 0} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
    set parity [expr {$parity ^ ($kind < 0)}]
  }
  return [list $net $parity]
}

# Nets that carry the same signal: the source and its buffers, and its inverters taken in pairs
proc same_signal {net} {
  lassign [logic_source $net] start parity
  set group {}
  set pending [list [list $start 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inverted
    if {$inverted == $parity} {
      lappend group $current
    }
    foreach iterm [$current getITerms] {
      set kind [buffer_kind [$iterm getInst]]
      if {[$iterm isInputSignal] && $kind != 0 && [[output_pin [$iterm getInst]] getNet] ne "NULL"} {
        lappend pending [list [[output_pin [$iterm getInst]] getNet] [expr {$inverted ^ ($kind < 0)}]]
      }
    }
  }
  return $group
}
proc pins_of {nets} {
  set pins {}
  foreach net $nets {
    lappend pins {*}[$net getITerms]
  }
  return $pins
}

# Load tree of a net that will be cut at its driver
proc branch_has_scan {iterm} {
  set inst [$iterm getInst]
  if {[is_scan_pin $iterm]} {
    return 1
  }
  if {[buffer_kind $inst] == 0} {
    return 0
  }
  set net [[output_pin $inst] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [branch_has_scan $load]} {
      return 1
    }
  }
  return 0
}
proc logic_loads {net parity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_scan_pin $iterm] || [is_diode_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [buffer_kind $inst]
    if {$kind == 0} {
      lappend loads [list $iterm $parity]
    } else {
      lappend loads {*}[logic_loads [[output_pin $inst] getNet] [expr {$parity ^ ($kind < 0)}]]
    }
  }
  return $loads
}
proc raw_side {net {inverted 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_scan_pin $iterm]} {
      if {!$inverted} {
        lappend pins $iterm
      }
    } elseif {[$iterm isInputSignal] && [buffer_kind [$iterm getInst]] != 0 && [branch_has_scan $iterm]} {
      if {!$inverted} {
        lappend pins $iterm
      }
      lappend pins {*}[raw_side [[output_pin [$iterm getInst]] getNet] [expr {$inverted ^ ([buffer_kind [$iterm getInst]] < 0)}]]
    }
  }
  return $pins
}
proc scan_pins {net {inverted 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_scan_pin $iterm]} {
      lappend pins [list $iterm $inverted]
    } elseif {[$iterm isInputSignal] && [buffer_kind [$iterm getInst]] != 0} {
      lappend pins {*}[scan_pins [[output_pin [$iterm getInst]] getNet] [expr {$inverted ^ ([buffer_kind [$iterm getInst]] < 0)}]]
    }
  }
  return $pins
}
proc split_tree {net} {
  set stay {}
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_scan_pin $iterm]} {
      continue
    }
    if {![branch_has_scan $iterm]} {
      lappend stay $iterm
    } else {
      set kind [buffer_kind [$iterm getInst]]
      lappend moved {*}[logic_loads [[output_pin [$iterm getInst]] getNet] [expr {$kind < 0}]]
    }
  }
  return [list $stay [raw_side $net] $moved]
}

# Truth tables as integers, one bit per input combination
proc function_of {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set functions($key) ""
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin ne ""} {
      set text [$lib_pin function]
      if {$text ne "" && ![regexp {IQ} $text]} {
        set text [string map {! ~ * & + |} $text]
        regsub -all {\m1\M} $text {$mask} text
        regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$input(\1)} text
        set functions($key) $text
      }
    }
  }
  return $functions($key)
}
proc use_variables {nets} {
  global stops memo mask
  array unset memo
  set count [llength $nets]
  set size [expr {1 << $count}]
  set mask [expr {(1 << $size) - 1}]
  set stops [dict create]
  set index 0
  foreach net $nets {
    set block [expr {1 << $index}]
    set value [expr {((1 << $block) - 1) << $block}]
    for {set width [expr {2 * $block}]} {$width < $size} {incr width $width} {
      set value [expr {$value | ($value << $width)}]
    }
    dict set stops [$net getName] $value
    incr index
  }
}
proc signal_table {net {depth 0}} {
  global stops memo mask
  set name [$net getName]
  if {[dict exists $stops $name]} {
    return [dict get $stops $name]
  }
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set result -1
  set source [output_pin $net]
  if {$source ne "" && $depth < 48} {
    set inst [$source getInst]
    set function [function_of [[$inst getMaster] getName] [[$source getMTerm] getName]]
    if {$function ne ""} {
      set known 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set value [signal_table [$iterm getNet] [expr {$depth + 1}]]
          if {$value < 0} {
            set known 0
            break
          }
          set input([[$iterm getMTerm] getName]) $value
        }
      }
      if {$known && [catch {expr "($function) & \$mask"} value] == 0} {
        set result $value
      }
    }
  }
  set memo($name) $result
  return $result
}

# Expected table of a function of integer fields a, b, c, given by their widths from bit 0 up
proc expected_table {widths expression} {
  set lambda [list [lrange {a b c} 0 [expr {[llength $widths] - 1}]] "expr {$expression}"]
  set total [tcl::mathop::+ {*}$widths]
  set table 0
  set bits ""
  for {set combination [expr {(1 << $total) - 1}]} {$combination >= 0} {incr combination -1} {
    set values {}
    set shift 0
    foreach width $widths {
      lappend values [expr {($combination >> $shift) & ((1 << $width) - 1)}]
      incr shift $width
    }
    append bits [apply $lambda {*}$values]
    if {[string length $bits] == 4096} {
      set table [expr "(\$table << 4096) | 0b$bits"]
      set bits ""
    }
  }
  if {$bits ne ""} {
    set table [expr "(\$table << [string length $bits]) | 0b$bits"]
  }
  return $table
}
proc polarity {table expected} {
  global mask
  if {$table < 0} {
    return -1
  }
  if {$table == $expected} {
    return 0
  }
  if {$table == ($expected ^ $mask)} {
    return 1
  }
  return -1
}

# Locations in um
proc pin_xy {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc inst_xy {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc at {xy} {
  return [format "(%.1f, %.1f)" {*}$xy]
}
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Describe a group of pins by its first pin
proc pin_list {pins} {
  set first [lindex $pins 0]
  set text "[plain [pin_name $first]] ([master_of $first]) at [at [pin_xy $first]]"
  if {[llength $pins] > 1} {
    append text " and [expr {[llength $pins] - 1}] more pins"
  }
  return $text
}
proc add_target {label pins} {
  upvar 1 targets targets lines lines
  if {![llength $pins]} {
    give_up netlist "nothing to reach for $label"
  }
  dict set targets $label $pins
  lappend lines [format "  %-10s %s" $label [pin_list $pins]]
}
proc bits {prefix first last} {
  set names {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend names "$prefix\[$index\]"
  }
  return $names
}

# Ways to cut a net at its driver. Either every scan branch stays on the old driver and the logic
# loads under it move to the new net, or the scan pins alone move back to the old driver.
# Loads under an inverter need an inverter of their own.
proc add_cut {net} {
  upvar 1 targets targets lines lines
  lassign [split_tree $net] stay raw moved
  add_target cut $raw
  set outputs {}
  set inverted {}
  if {[llength $stay]} {
    add_target join $stay
    lappend outputs join
  }
  set count 0
  foreach load $moved {
    incr count
    add_target "move $count" [list [lindex $load 0]]
    if {[lindex $load 1]} {
      lappend inverted "move $count"
    } else {
      lappend outputs "move $count"
    }
  }
  set scan [scan_pins $net]
  if {![llength $scan]} {
    return [list [list cut $outputs $inverted ""]]
  }
  set variants [list [list cut $outputs $inverted "scan branches stay on the old driver"]]
  add_target source [list [output_pin $net]]
  add_target loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![is_scan_pin $iterm] ? $iterm : [continue]} }]
  set names [lmap pin $scan { plain [pin_name [lindex $pin 0]][expr {[lindex $pin 1] ? " (inverted)" : ""}] }]
  lappend variants [list source {loads} {} "scan pins [join $names {, }] move to the old driver"]
  return $variants
}
proc inverter_gates {inverted} {
  return [expr {[llength $inverted] ? [list [list inv $inverted]] : {}}]
}

# Walk forward from a net through buffers and logic gates. Every path must end at the D pin of one of
# the given registers. A scan pin is allowed on the net itself only, where the cut keeps it on the old driver.
proc forward_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_kind $inst] != 0 && [output_pin $inst] ne "" && [[output_pin $inst] getNet] ne "NULL"} {
      lappend pins {*}[forward_loads [[output_pin $inst] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
proc forward_cone {net ends} {
  set strays {}
  set gates [dict create]
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current level
    foreach iterm [forward_loads $current] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_pin $iterm]} {
        if {$level > 0} {
          lappend strays [plain [pin_name $iterm]]
        }
        continue
      }
      if {[dict exists $ends [$inst getName]] && $pin eq "D"} {
        continue
      }
      if {[dict exists $gates [$inst getName]]} {
        continue
      }

      # Follow every output of a logic gate, so that no output of a two-output cell goes unseen
      set outputs [lmap output [$inst getITerms] { expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? $output : [continue]} }]
      set logic [expr {[llength $outputs] > 0 && $level < 8}]
      foreach output $outputs {
        if {[function_of [[$inst getMaster] getName] [[$output getMTerm] getName]] eq ""} {
          set logic 0
        }
      }
      if {!$logic} {
        lappend strays [plain [$inst getName]]
        continue
      }
      dict set gates [$inst getName] 1
      foreach output $outputs {
        lappend pending [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
  return [list [lsort -unique $strays] [dict keys $gates]]
}

set parts {}

# Find the word compares of Change A
set words {}
while {[dict exists $registers "u_encoder.g_word\[[llength $words]\].u_word.eq5"]} {
  lappend words [llength $words]
}
if {![llength $words]} {
  give_up netlist "no word compare: no register u_encoder.g_word\[0\].u_word.eq5"
}
puts "-- Change A: [llength $words] word compares"
set inv_table ""
foreach word $words {
  set prefix "u_encoder.g_word\[$word\].u_word"
  set lines {}
  set targets [dict create]

  # Match the compare and select registers by name
  set word_registers [dict create]
  foreach name [concat [bits target5 0 32] [bits mask5 0 32] eq5 flip4 [bits new4 0 31] [bits diff4 0 31] \
      [bits cost0_4 0 8] [bits cost1_4 0 8]] {
    dict set word_registers $name [register $prefix.$name]
  }
  lappend lines "  registers  [dict size $word_registers] matched: $prefix.{target5\[32:0\] mask5\[32:0\] eq5 flip4 new4 diff4 cost0_4 cost1_4}"

  # Find the inverted-cheaper net from the flip bit of the target and prove it against the costs
  set costs {}
  foreach name [concat [bits cost0_4 0 8] [bits cost1_4 0 8]] {
    lappend costs [output_net [dict get $word_registers $name]]
  }
  use_variables $costs
  if {$inv_table eq ""} {
    set inv_table [expected_table {9 9} {$b < $a}]
    set eq_table [expected_table {9 9} {$b == $a}]
  }
  lassign [logic_source [input_net [dict get $word_registers target5\[32\]]]] inv_net buffer_parity
  set inv_polarity [polarity [signal_table $inv_net] $inv_table]
  set eq_net [input_net [dict get $word_registers eq5]]
  set eq_polarity [polarity [signal_table $eq_net] $eq_table]
  if {$inv_polarity < 0 || $inv_polarity != $buffer_parity} {
    report 0 "word $word" "net [plain [$inv_net getName]] that feeds target5\[32\] is not cost1_4 < cost0_4 or its complement"
    continue
  }
  if {$eq_polarity < 0} {
    report 0 "word $word" "eq5 input [plain [$eq_net getName]] is not cost1_4 == cost0_4"
    continue
  }
  set inv_source [output_pin $inv_net]
  lappend lines "  inv        [plain [$inv_net getName]] from [plain [pin_name $inv_source]] ([master_of $inv_source])\
    = [expr {$inv_polarity ? "~" : ""}](cost1_4 < cost0_4), proven over the 18 cost bits"
  lappend lines "  eq         [plain [$eq_net getName]] at eq5 D = [expr {$eq_polarity ? "~" : ""}](cost1_4 == cost0_4)"

  # Prove every load of the net: C = f ? ~N : N, en = C ^ O = f ^ (N ^ O), en[32] = f ^ fo
  set checks [list target5\[32\] {} mask5\[32\] flip4]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend checks target5\[$bit\] new4\[$bit\] mask5\[$bit\] diff4\[$bit\]
  }
  set wrong {}
  foreach {name partner} $checks {
    if {$partner eq ""} {
      use_variables [list $inv_net]
      set expected [expected_table {1} {$a}]
    } else {
      use_variables [list $inv_net [output_net [dict get $word_registers $partner]]]
      set expected [expected_table {1 1} {$a ^ $b}]
    }
    if {[polarity [signal_table [input_net [dict get $word_registers $name]]] $expected] != $inv_polarity} {
      lappend wrong $name
    }
  }

  # Every path from the net must end at the D pins of those 66 registers
  set inputs [dict create]
  foreach {name partner} $checks {
    dict set inputs [[dict get $word_registers $name] getName] 1
  }
  lassign [forward_cone $inv_net $inputs] strays gates
  if {[llength $wrong] || [llength $strays]} {
    report 0 "word $word" "f net [plain [$inv_net getName]] does not feed exactly the coded word:\
      wrong [join [lrange $wrong 0 3]], other loads [join [lrange $strays 0 3]]"
    continue
  }
  lappend lines "  loads      [llength [logic_loads $inv_net 0]] logic pins on [llength $gates] gates, every path ending at\
    target5\[32:0\] and mask5\[32:0\], proven from f alone"

  # Cut at the source
  set variants [add_cut $inv_net]
  add_target eq [pins_of [same_signal $eq_net]]
  add_target fo [pins_of [same_signal [output_net [dict get $word_registers flip4]]]]

  # Map f = eq ? fo : inv onto one MUX2, or onto NAND2 gates
  set recipes {}
  foreach variant $variants {
    lassign $variant cut outputs inverted note
    set note [expr {$note eq "" ? "" : ", $note"}]
    if {$inv_polarity == 0} {
      lappend recipes \
        [list "MUX2 (S eq, A0 inv, A1 fo) drives f$note" [list [list mux2 [concat $cut $outputs eq fo]]]] \
        [list "INV (eq) and NAND2 x3 drive f$note" [list [list inv {eq}] [list nand2 {eq fo}] [list nand2 $cut] [list nand2 $outputs]]]
    } else {
      lappend recipes \
        [list "INV (fo), MUX2 (S eq, A0 ~inv, A1 ~fo) drives ~f$note" [list [list inv {fo}] [list mux2 [concat $cut $outputs eq]]]] \
        [list "INV (fo), INV (eq) and NAND2 x3 drive ~f$note" [list [list inv {fo}] [list inv {eq}] [list nand2 {eq}] \
          [list nand2 $cut] [list nand2 $outputs]]]
    }
    set recipes [lmap recipe $recipes { list [lindex $recipe 0] [concat [lindex $recipe 1] [inverter_gates $inverted]] }]
  }
  lappend parts [dict create name "word $word" change A lines $lines targets $targets home {cut} recipes $recipes]
  puts "Matched word $word: f net [plain [$inv_net getName]], eq net [plain [$eq_net getName]]"
}

# Change B parts
puts "-- Change B"
proc group_of {name} {
  return [pins_of [same_signal [output_net [register $name]]]]
}
proc cone_nets {net depth} {
  set found [list $net]
  set source [output_pin $net]
  if {$depth > 0 && $source ne "" && [function_of [[[$source getInst] getMaster] getName] [[$source getMTerm] getName]] ne ""} {
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Prove the CTRL write strobe at the enable of the CTRL clock gate
set ctrl_gate [$block findInst u_regs.u_ctrl_gate.u_icg]
if {$ctrl_gate eq "NULL" || [$ctrl_gate findITerm GATE] eq "NULL" || [[$ctrl_gate findITerm GATE] getNet] eq "NULL"} {
  give_up netlist "no clock gate u_regs.u_ctrl_gate.u_icg with a GATE net"
}
set strobe_net [[$ctrl_gate findITerm GATE] getNet]
set address_nets {}
foreach name [bits u_regs.access_addr 0 9] {
  lappend address_nets [output_net [register $name]]
}
use_variables [concat $address_nets [output_net [register u_regs.state\[0\]]] [output_net [register u_regs.state\[1\]]] \
  [output_net [register u_regs.access_write]]]
set strobe_polarity [polarity [signal_table $strobe_net] [expected_table {10 2 1} {$a == 0 && $b == 1 && $c}]]
if {$strobe_polarity != 0} {
  give_up "CTRL write strobe" "[plain [$strobe_net getName]] at the GATE of u_regs.u_ctrl_gate.u_icg is not exec & access_write & (access_addr == CTRL)"
}
puts "Matched CTRL write strobe [plain [$strobe_net getName]], proven over access_addr, state and access_write"

# Find a net that selects CTRL whenever a read loads ack_rdata
set care [expected_table {10 2 1} {!$c && ($b == 1 || ($b == 2 && $a != 0))}]
set wanted [expected_table {10 2 1} {$a == 0 && $b == 1}]
set read_register [register u_regs.ack_rdata\[3\]]
set read_pin [$read_register findITerm D]
set candidates [cone_nets $strobe_net 8]
foreach bit {0 1 2} {
  lappend candidates {*}[cone_nets [input_net [register u_regs.ack_rdata\[$bit\]]] 8]
}
set select_net ""
set nearest 1e9
foreach net [lsort -unique $candidates] {
  set table [signal_table $net]
  if {$table < 0} {
    continue
  }
  foreach inverted {0 1} {
    if {(($table ^ $wanted ^ ($inverted ? $mask : 0)) & $care) == 0} {
      set span [distance [pin_xy [lindex [$net getITerms] 0]] [pin_xy $read_pin]]
      if {$span < $nearest} {
        set nearest $span
        set select_net $net
        set select_polarity $inverted
      }
    }
  }
}

# Hold the new CTRL bit in a clk spare flop that reloads itself unless the strobe writes it
set lines [list "  register   clk spare flop, D = strobe ? access_wdata\[3\] : Q, reset low with the clk domain"]
set targets [dict create]
add_target strobe [pins_of [same_signal $strobe_net]]
add_target wdata [group_of u_regs.access_wdata\[3\]]
lappend parts [dict create name "control bit" change B lines $lines targets $targets home {strobe wdata} recipes [list \
  [list "flop, MUX2 (S strobe, A0 Q, A1 wdata)" [list [list flop_clk {strobe wdata}] [list mux2 {strobe wdata}]]] \
  [list "flop, INV (strobe) and NAND2 x3" [list [list flop_clk {strobe wdata}] [list inv {strobe}] [list nand2 {strobe wdata}] \
    [list nand2 {}] [list nand2 {}]]]]]

# Read the bit back. CTRL bit 3 reads 0 in the base, so the select may replace the old read data.
set lines [list "  read       ack_rdata\[3\] D = select ? bit : old read data"]
set targets [dict create]
add_target cut [lsearch -all -inline -not [pins_of [list [$read_pin getNet]]] $read_pin]
add_target join [list $read_pin]
if {$select_net ne ""} {
  puts "Matched CTRL read select [plain [$select_net getName]][expr {$select_polarity ? ", inverted" : ""}]"
  lappend lines "  select     [plain [$select_net getName]] = [expr {$select_polarity ? "~" : ""}](access_addr == CTRL) at\
    every load of ack_rdata, proven over access_addr, state and access_write"
  add_target select [pins_of [same_signal $select_net]]
  set recipes [list \
    [list "MUX2 (S select, A0 old, A1 bit)" [list [list mux2 {cut join select}]]] \
    [list "INV (select) and NAND2 x3" [list [list inv {select}] [list nand2 {select}] [list nand2 {cut}] [list nand2 {join}]]]]
} else {
  puts "No CTRL read select in the netlist: the change decodes access_addr itself"
  set decode {}
  for {set bit 0} {$bit < 10} {incr bit 2} {
    add_target addr\[$bit\] [pins_of [same_signal [lindex $address_nets $bit]]]
    add_target addr\[[expr {$bit + 1}]\] [pins_of [same_signal [lindex $address_nets [expr {$bit + 1}]]]]
    lappend decode [list nor2 [list addr\[$bit\] addr\[[expr {$bit + 1}]\]]]
  }
  lappend decode [list nand2 {}] [list nand2 {}] [list nor2 {}] [list nand2 {}]
  set recipes [list \
    [list "NOR2 x6 and NAND2 x3 decode access_addr == 0, MUX2 (S ~select, A0 bit, A1 old)" \
      [concat $decode [list [list mux2 {cut join}]]]] \
    [list "NOR2 x6 and NAND2 x3 decode access_addr == 0, INV and NAND2 x3" \
      [concat $decode [list [list inv {}] [list nand2 {}] [list nand2 {cut}] [list nand2 {join}]]]]]
}
lappend parts [dict create name "read-back" change B lines $lines targets $targets home {cut join} recipes $recipes]

# Show a protected pulse to the cancel logic of each lane as a replayed one
set lanes {}
while {[dict exists $registers "g_lane\[[llength $lanes]\].u_ctrl.replay"]} {
  lappend lanes [llength $lanes]
}
if {![llength $lanes]} {
  give_up netlist "no lane: no register g_lane\[0\].u_ctrl.replay"
}
set cancel_register [register u_sched.arr_cancel]
puts "Matched [llength $lanes] lanes, cancel output register [plain [$cancel_register getName]]"
foreach lane $lanes {
  set lines {}
  set targets [dict create]
  set prefix "g_lane\[$lane\].u_ctrl"
  foreach bit {1 2 3} {
    add_target iter\[$bit\] [group_of $prefix.iter\[$bit\]]
  }
  set replay_net [output_net [register $prefix.replay]]
  set variants [add_cut $replay_net]
  set decision [lsort -unique [lmap load [logic_loads $replay_net 0] { plain [[[lindex $load 0] getInst] getName] }]]
  lappend lines "  decision   replay loads [join $decision {, }]; lane_cancel\[$lane\] D at\
    [at [pin_xy [[register u_sched.lane_cancel\[$lane\]] findITerm D]]], arr_cancel D at [at [pin_xy [$cancel_register findITerm D]]]"

  # One replay OR for all loads, else one for each load that lies apart
  set recipes {}
  foreach variant $variants {
    lassign $variant cut outputs inverted note
    set note [expr {$note eq "" ? "" : ", $note"}]
    foreach groups [lsort -unique [list [list $outputs] [lmap output $outputs { list $output }]]] {
      set mux_or {}
      set nand_or {}
      foreach group $groups {
        lappend mux_or [list mux2 [concat $cut $group]]
        lappend nand_or [list inv $cut] [list nand2 $group]
      }
      set extra [inverter_gates $inverted]
      lappend recipes \
        [list "MUX2 x3 (bit AND iter\[1\], iter\[2\], iter\[3\]), MUX2 x[llength $groups] (OR replay)$note" \
          [concat [list [list mux2 {iter[1]}] [list mux2 {iter[2]}] [list mux2 {iter[3]}]] $mux_or $extra]] \
        [list "MUX2 x2 (iter\[3:1\] OR), NAND2 (bit), INV and NAND2 x[llength $groups] (OR replay)$note" \
          [concat [list [list mux2 {iter[2] iter[3]}] [list mux2 {iter[1]}] [list nand2 {}]] $nand_or $extra]] \
        [list "NOR2, INV, NAND2 x2 (bit AND iter >= 2), INV and NAND2 x[llength $groups] (OR replay)$note" \
          [concat [list [list nor2 {iter[1] iter[2]}] [list inv {iter[3]}] [list nand2 {}] [list nand2 {}]] $nand_or $extra]]
    }
  }
  lappend parts [dict create name "lane $lane" change B lines $lines targets $targets home {iter[1] iter[2] iter[3]} recipes $recipes]
}

# Spare cells, free while their inputs stay on the set's tie cell
set spares {}
set spare_counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> set_index]
      || ![regexp {__([a-z]+[0-9]?)_\d+$} [[$inst getMaster] getName] -> kind] || $kind eq "conb"} {
    continue
  }
  if {$kind eq "sdfrtp"} {
    if {![regexp {_flop_([a-z]+)_\d+$} $name -> domain]} {
      continue
    }
    set kind flop_$domain
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    set net [$iterm getNet]
    if {$kind eq "diode"} {
      set free [expr {$free && $net eq "NULL"}]
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${set_index}_tie_low"} {
      set free 0
    }
  }
  dict incr spare_counts $kind
  if {$free} {
    lappend spares [list $inst $kind $set_index [inst_xy $inst]]
  }
}
puts "-- spares: [llength $spares] free of [tcl::mathop::+ 0 {*}[dict values $spare_counts]]\
  ([join [lmap {kind count} $spare_counts { set _ "$kind $count" }] {, }])"
if {![llength $spares]} {
  give_up spares "no free spare cell named spare_<set>_<kind>_<n>"
}

# Distance from each spare to the nearest pin of every target in reach
foreach part_index [lsearch -all $parts *] {
  set part [lindex $parts $part_index]
  set within [dict create]
  dict for {label pins} [dict get $part targets] {
    set points [lmap pin $pins { pin_xy $pin }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
    set spans [dict create]
    foreach spare_index [lsearch -all $spares *] {
      lassign [lindex $spares $spare_index 3] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set nearest 1e9
      foreach point $points pin $pins {
        set span [distance [list $x $y] $point]
        if {$span < $nearest} {
          set nearest $span
          set nearest_pin $pin
        }
      }
      if {$nearest <= $reach} {
        dict set spans $spare_index [list $nearest $nearest_pin]
      }
    }
    dict set within $label $spans
  }
  dict set part within $within
  lset parts $part_index $part
}

# Free spares of the gate's kind within reach of all its targets
proc gate_candidates {part gate} {
  global spares
  lassign $gate kind labels
  if {![llength $labels]} {
    set labels [dict get $part home]
  }
  set within [dict get $part within]
  set found {}
  dict for {spare_index span} [dict get $within [lindex $labels 0]] {
    if {$kind ne "" && [lindex $spares $spare_index 1] ne $kind} {
      continue
    }
    set worst [lindex $span 0]
    set worst_label [lindex $labels 0]
    foreach label [lrange $labels 1 end] {
      if {![dict exists $within $label $spare_index]} {
        set worst 1e9
        break
      }
      set span [dict get $within $label $spare_index]
      if {[lindex $span 0] > $worst} {
        set worst [lindex $span 0]
        set worst_label $label
      }
    }
    if {$worst <= $::reach} {
      lappend found [list $spare_index $worst $worst_label]
    }
  }
  return [lsort -real -index 1 $found]
}

# Free spares by kind near each part, for the scarcest-first order
set order {}
foreach part_index [lsearch -all $parts *] {
  set part [lindex $parts $part_index]
  set near [dict create]
  foreach recipe [dict get $part recipes] {
    foreach gate [lindex $recipe 1] {
      foreach candidate [gate_candidates $part [list "" [lindex $gate 1]]] {
        dict set near [lindex $candidate 0] 1
      }
    }
  }
  set by_kind [dict create]
  foreach spare_index [dict keys $near] {
    dict incr by_kind [lindex $spares $spare_index 1]
  }
  dict set part near $by_kind
  lset parts $part_index $part
  lappend order [list $part_index [dict size $near]]
}

# Gate lists of each part's recipes, fewest gates first, with the free spares in reach of each gate
foreach part_index [lsearch -all $parts *] {
  set part [lindex $parts $part_index]
  set options {}
  foreach recipe [lsort -command {apply {{first second} {
      expr {[llength [lindex $first 1]] - [llength [lindex $second 1]]}}}} [dict get $part recipes]] {
    lappend options [list [lindex $recipe 0] [lindex $recipe 1] [lmap gate [lindex $recipe 1] { gate_candidates $part $gate }]]
  }
  dict set part options $options
  lset parts $part_index $part
}

# Place a gate on a free spare, moving placed gates to other spares in their reach where that frees one
proc place_gate {gate_id} {
  global owner placed candidates visited
  foreach candidate [dict get $candidates $gate_id] {
    set spare_index [lindex $candidate 0]
    if {[dict exists $visited $spare_index]} {
      continue
    }
    dict set visited $spare_index 1
    if {![dict exists $owner $spare_index] || [place_gate [dict get $owner $spare_index]]} {
      dict set owner $spare_index $gate_id
      dict set placed $gate_id $candidate
      return 1
    }
  }
  return 0
}

# Take the parts in the given order, each with the first recipe whose gates all find a spare
proc allocate {order} {
  global parts owner placed candidates visited
  set owner [dict create]
  set placed [dict create]
  set candidates [dict create]
  set mapped [dict create]
  foreach part_index $order {
    set option_index 0
    foreach option [dict get [lindex $parts $part_index] options] {
      lassign $option name gates gate_candidates
      set saved [list $owner $placed $candidates]
      set fits 1
      foreach gate_index [lsearch -all $gates *] {
        set gate_id $part_index,$gate_index
        dict set candidates $gate_id [lindex $gate_candidates $gate_index]
        set visited [dict create]
        if {![place_gate $gate_id]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        dict set mapped $part_index $option_index
        break
      }
      lassign $saved owner placed candidates
      incr option_index
    }
  }
  return $mapped
}

# Start with the scarcest parts, then retry with the parts that did not fit taken first
set order [lmap item [lsort -integer -index 1 $order] { lindex $item 0 }]
set best ""
set tried {}
while {$order ni $tried} {
  lappend tried $order
  set mapped [allocate $order]
  if {$best eq "" || [dict size $mapped] > [dict size [lindex $best 0]]} {
    set best [list $mapped $placed]
  }
  set missing [lmap part_index $order { expr {[dict exists $mapped $part_index] ? [continue] : $part_index} }]
  if {![llength $missing]} {
    break
  }
  set order [concat $missing [lmap part_index $order { expr {$part_index in $missing ? [continue] : $part_index} }]]
}
puts "Spare allocation: [llength $tried] orders tried"
lassign $best mapped placed

# Move each gate to the nearest spare in its reach that is still free
set owner [dict create]
dict for {gate_id candidate} $placed {
  dict set owner [lindex $candidate 0] $gate_id
}
dict for {gate_id candidate} $placed {
  lassign [split $gate_id ,] part_index gate_index
  lassign [lindex [dict get [lindex $parts $part_index] options] [dict get $mapped $part_index]] name gates gate_candidates
  foreach nearer [lindex $gate_candidates $gate_index] {
    if {[lindex $nearer 1] >= [lindex $candidate 1]} {
      break
    }
    if {![dict exists $owner [lindex $nearer 0]]} {
      dict unset owner [lindex $candidate 0]
      dict set owner [lindex $nearer 0] $gate_id
      dict set placed $gate_id $nearer
      break
    }
  }
}
foreach part_index [lsearch -all $parts *] {
  set part [lindex $parts $part_index]
  dict set part chosen {}
  if {[dict exists $mapped $part_index]} {
    lassign [lindex [dict get $part options] [dict get $mapped $part_index]] name gates
    dict set part mapping $name
    dict set part chosen [lmap gate_index [lsearch -all $gates *] {
      concat [dict get $placed $part_index,$gate_index] [list [lindex $gates $gate_index]] }]
  }
  lset parts $part_index $part
}

# Nearest free spare of the gate's kind, however far, and the target that sets its distance
proc nearest_spare {part gate} {
  global spares
  lassign $gate kind labels
  if {![llength $labels]} {
    set labels [dict get $part home]
  }
  set best [list 1e9 "" ""]
  foreach spare $spares {
    if {[lindex $spare 1] ne $kind} {
      continue
    }
    set worst 0.0
    set worst_label ""
    foreach label $labels {
      set span [tcl::mathfunc::min {*}[lmap pin [dict get $part targets $label] { distance [lindex $spare 3] [pin_xy $pin] }]]
      if {$span > $worst} {
        set worst $span
        set worst_label $label
      }
    }
    if {$worst < [lindex $best 0]} {
      set best [list $worst [[lindex $spare 0] getName] $worst_label]
    }
  }
  return $best
}

# Tell a miss of the layout from spares that the other parts take
foreach part_index [lsearch -all $parts *] {
  set part [lindex $parts $part_index]
  if {[dict exists $mapped $part_index]} {
    continue
  }
  set misses {}
  if {[dict size [allocate [list $part_index]]]} {
    lappend misses "  contention fits alone, but the other parts take spares that it needs"
  } else {
    foreach option [dict get $part options] {
      lassign $option name gates gate_candidates
      set blocked {}
      foreach gate $gates found $gate_candidates {
        if {![llength $found]} {
          lassign [nearest_spare $part $gate] span spare label
          lappend blocked [format "%s for %s, nearest %s at %.1f um from %s" [lindex $gate 0] \
            [join [expr {[llength [lindex $gate 1]] ? [lindex $gate 1] : [dict get $part home]}] ", "] $spare $span $label]
        }
      }
      if {![llength $blocked]} {
        lappend blocked "too few free spares of one kind in reach of all its gates"
      }
      lappend misses "  miss       $name: [join $blocked {; }]"
    }
  }
  dict set part misses $misses
  lset parts $part_index $part
}

# Report each part
set kinds {nand2 nor2 xor2 mux2 inv buf flop_clk flop_hclk}
set rows {}
set gate_totals [dict create A 0 B 0]
set flop ""
foreach part $parts {
  set name [dict get $part name]
  puts "-- Change [dict get $part change], $name"
  puts [join [dict get $part lines] "\n"]
  set near [dict get $part near]
  set near_text [join [lmap kind $kinds { expr {[dict exists $near $kind] ? "$kind [dict get $near $kind]" : [continue]} }] ", "]
  if {$near_text eq ""} {
    set near_text none
  }
  puts [format "  %-10s %s" free $near_text]
  set chosen [dict get $part chosen]
  if {![llength $chosen]} {
    puts [join [dict get $part misses] "\n"]
    report 0 $name "no gate mapping fits the free spares within $reach um: [join [lmap recipe [dict get $part recipes] { lindex $recipe 0 }] {; }]"
    lappend rows [list "[dict get $part change] $name" $near_text - - - no]
    continue
  }

  # Chosen spares and the farthest pin that each must reach
  set farthest 0.0
  set sets {}
  set used_counts [dict create]
  foreach pick $chosen {
    lassign $pick spare_index worst worst_label gate
    lassign [lindex $spares $spare_index] inst kind set_index xy
    set labels [expr {[llength [lindex $gate 1]] ? [lindex $gate 1] : [dict get $part home]}]
    set pin [lindex [dict get $part within $worst_label $spare_index] 1]
    puts [format "  %-10s %s at %s for %s, farthest %.1f um (%s %s)" $kind [$inst getName] [at $xy] [join $labels ", "] \
      $worst $worst_label [plain [pin_name $pin]]]
    set farthest [expr {max($farthest, $worst)}]
    lappend sets $set_index
    dict incr used_counts $kind
    if {[string match flop_* $kind]} {
      set flop $xy
    } else {
      dict incr gate_totals [dict get $part change]
    }
  }
  set sets [lsort -unique -integer $sets]
  puts [format "  %-10s %s" mapping [dict get $part mapping]]
  report 1 $name [format "fits, %d spares of sets %s, farthest pin %.1f um" [llength $chosen] [join $sets ", "] $farthest]
  lappend rows [list "[dict get $part change] $name" $near_text \
    [join [lmap {kind count} $used_counts { set _ "$kind $count" }] ", "] [join $sets " "] [format %.1f $farthest] yes]
}

# The new bit's own net, from the flop to every gate that reads it
if {$flop ne ""} {
  set longest 0.0
  foreach part $parts {
    if {[dict get $part change] eq "B"} {
      foreach pick [dict get $part chosen] {
        set longest [expr {max($longest, [distance $flop [lindex $spares [lindex $pick 0] 3]])}]
      }
    }
  }
  puts [format "New net of the control bit: up to %.1f um from its flop to the spares that read it" $longest]
}
puts "Spare gates used: Change A [dict get $gate_totals A], Change B [dict get $gate_totals B] and one flop"

# Write the table
file mkdir [file dirname $table_file]
set shown [expr {[string first $root_dir/ $design] == 0 ? [string range $design [string length $root_dir/] end] : $design}]
set out [open $table_file w]
puts $out "# Generated by scripts/late_change_reach.tcl from $shown; do not edit."
puts $out "# Free spares lie within $reach um (cell centre to pin centre) of every target of one of the part's gates."
set format "%-15s %-62s %-24s %-18s %-8s %s"
puts $out [format $format Part "Free spares in reach" "Spares used" Sets "Far um" Fits]
foreach row $rows {
  puts $out [format $format {*}$row]
}
puts $out [format "# Spare gates used: Change A %d, Change B %d and one flop." [dict get $gate_totals A] [dict get $gate_totals B]]
close $out
puts "Table written to $table_file"

finish
