# Cell pins under listed li1-to-met1 vias

foreach name {VIA_DESIGN VIA_LIST VIA_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach path [list $::env(VIA_DESIGN) $::env(VIA_LIST)] {
  if {![file exists $path]} {
    puts "FAIL setup: no file $path"
    exit 1
  }
}
read_db $::env(VIA_DESIGN)
set block [ord::get_db_block]

# Find the pin of the via's own net that holds the via's point
proc pin_under {net x y} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $iterm
    }
  }
  return ""
}

set in [open $::env(VIA_LIST)]
set out [open $::env(VIA_OUT) w]
set count 0
while {[gets $in line] >= 0} {
  lassign [split $line " "] name x y
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL list: no net $name in $::env(VIA_DESIGN)"
    exit 1
  }
  set iterm [pin_under $net $x $y]
  if {$iterm eq ""} {
    puts $out "$name $x $y - - - none"
  } else {
    set inst [$iterm getInst]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    puts $out "$name $x $y [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $direction"
  }
  incr count
}
close $in
close $out
puts "li1_via_pins: $count vias placed on pins, written to $::env(VIA_OUT)"
