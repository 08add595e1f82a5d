# Respin routing of the touched nets, antennas on spare diodes, fill and checks

source [file join [file dirname [info script]] netlist.tcl]
set_thread_count 4

read_db $::env(ECO_MAPPED_DB)
set block [ord::get_db_block]
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set failures {}
proc check {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    lappend ::failures $item
    puts "FAIL $item: $detail"
  }
}
proc elapsed {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Note every cell's master and place, which the route must keep
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Note each net's wiring, to count the nets that the router changes
proc wiring {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set shapes [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Remove the metal fill, which is drawn again once the wires are in
set start [clock milliseconds]
set fill_count 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_count
}
puts "eco route: $fill_count fill shapes removed in [elapsed $start]"
set wires_before [wiring]

# Route again every net whose pins changed
set touched_file [open $::env(ECO_TOUCHED)]
set touched [lsearch -all -inline -not [split [read $touched_file] "\n"] {}]
close $touched_file
set route_args [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
proc route_nets {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      eco_fail "no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt {*}$::route_args
}
set start [clock milliseconds]
route_nets $touched
puts "eco route: [llength $touched] nets routed in [elapsed $start]"

# Find the free spare diodes, those on no net
set diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_diode_} [$inst getName]] && [[$inst findITerm DIODE] getNet] eq "NULL"} {
    lappend diodes [list $inst [inst_xy $inst]]
  }
}

# Check the rerouted nets for antennas and put the nearest free spare diode on each that breaks the rule
set used_diodes {}
for {set round 1} {$round <= 8} {incr round} {
  set wires [wiring]
  set rerouted [lmap {name shape} $wires {
    expr {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $shape ? [continue] : $name} }]
  set violating {}
  foreach name $rerouted {
    if {[check_antennas -net $name] > 0} {
      lappend violating $name
    }
  }
  puts "eco route: antenna round $round, [llength $rerouted] rerouted nets, [llength $violating] break the rule"
  if {![llength $violating]} {
    break
  }
  foreach name $violating {
    set net [$block findNet $name]

    # Put the diode by the pins that break the rule, as the antenna report names them
    check_antennas -net $name -report_file $out_dir/antenna_net.rpt
    set stream [open $out_dir/antenna_net.rpt]
    set pin ""
    set failing {}
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[string match *VIOLATED* $line] && $pin ne ""} {
        dict set failing $pin 1
      }
    }
    close $stream
    set points [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && (![dict size $failing]
        || [dict exists $failing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) ? [pin_xy $iterm] : [continue]} }]
    set best -1
    set best_span 1e9
    foreach diode $diodes index [lsearch -all $diodes *] {
      set span [nearest_span [lindex $diode 1] $points]
      if {$span < $best_span} {
        set best $index
        set best_span $span
      }
    }
    if {$best < 0} {
      eco_fail "no free spare diode for $name"
    }
    set diode [lindex $diodes $best 0]
    set diodes [lreplace $diodes $best $best]
    $diode setDoNotTouch 0
    [$diode findITerm DIODE] connect $net
    $diode setDoNotTouch 1
    lappend used_diodes [format "%s on %s, %.1f um" [$diode getName] [plain $name] $best_span]
  }
  route_nets $violating
}
# Bridge in metal alone what the diodes leave: a clock net that the router moved as a neighbour kept a met3
# run that no spare diode cured, since a diode joins the net only through the lower layers
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt {*}$route_args
  puts "eco route: metal bridges tried on the nets that still break the rule"
}
set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
check [expr {$antenna_count == 0}] antennas "$antenna_count nets break the rule, [llength $used_diodes] spare diodes used"
foreach line $used_diodes {
  puts "eco route: diode $line"
}

# Draw the metal fill again
set start [clock milliseconds]
density_fill -rules $::env(ECO_FILL_RULES)
puts "eco route: fill drawn again in [elapsed $start]"

# Check the cells, placement, wiring and rules
set moved {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  incr count
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
check [expr {$count == [dict size $cells] && ![llength $moved]}] cells \
  "$count cells against [dict size $cells], [llength $moved] added, moved or resized [lrange $moved 0 4]"
check [expr {[catch {check_placement -verbose} message] == 0}] placement [expr {$message eq "" ? "legal" : $message}]
if {[info exists ::env(ECO_ROUTE_CHECKS)] && $::env(ECO_ROUTE_CHECKS) ne ""} {
  source $::env(ECO_ROUTE_CHECKS)
}
drt::check_drc -output_file $out_dir/drc.rpt
set drc_count 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set drc_count [$category getMarkerCount]
  }
}
check [expr {$drc_count == 0}] drc "$drc_count violations after fill"

# List the rerouted nets
set wires [wiring]
set rerouted [lmap {name shape} $wires {
  expr {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $shape ? [continue] : $name} }]
set rerouted_file [open $out_dir/rerouted_nets.txt w]
puts $rerouted_file [join [lmap name $rerouted { plain $name }] "\n"]
close $rerouted_file
set others [llength [lmap name $rerouted { expr {$name in $touched ? [continue] : $name} }]]
puts "eco route: [llength $rerouted] nets rerouted, $others of them untouched neighbours"

# Write the database, DEF and netlist
write_db $::env(ECO_ROUTED_DB)
write_def $::env(ECO_DEF)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
if {[llength $failures]} {
  puts "eco route: failed: [join $failures {, }]"
  exit 1
}
puts "eco route: passed"
