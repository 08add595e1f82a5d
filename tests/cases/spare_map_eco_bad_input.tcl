# Base database with one spare gate input on a logic net

set spare_set 17

puts "Reading $::env(BAD_FROM)"
read_db $::env(BAD_FROM)
set block [ord::get_db_block]

# Take the first NAND2 of the set in name order
set gates {}
foreach inst [$block getInsts] {
  if {[string match spare_${spare_set}_nand2_* [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
if {![llength $gates]} {
  puts "FAIL case: set $spare_set has no NAND2"
  exit 1
}
set gate [$block findInst [lindex [lsort $gates] 0]]

# Take the first logic net in name order that a logic cell drives
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    lappend names [$net getName]
  }
}
set logic_net ""
foreach name [lsort $names] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      set logic_net $net
      break
    }
  }
  if {$logic_net ne ""} {
    break
  }
}
if {$logic_net eq ""} {
  puts "FAIL case: no logic net found"
  exit 1
}

# Move input A from the tie net to the logic net
set input [$gate findITerm A]
set tie_net [$input getNet]
$gate setDoNotTouch 0
$input disconnect
$input connect $logic_net
puts "Connected [$gate getName]/A from [expr {$tie_net eq "NULL" ? "no net" : [$tie_net getName]}] to [$logic_net getName]"

write_db $::env(BAD_TO)
puts "Wrote $::env(BAD_TO)"
