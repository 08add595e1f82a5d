# Base database with a spare diode on the scan output of a free spare flop

set spare_flop spare_97_flop_clk_1
set diode_set 104

puts "Reading $::env(BAD_FROM)"
read_db $::env(BAD_FROM)
set block [ord::get_db_block]

# Find the scan output net of the flop
set flop [$block findInst $spare_flop]
if {$flop eq "NULL"} {
  puts "FAIL case: no $spare_flop"
  exit 1
}
set scan_net [[$flop findITerm Q] getNet]
if {$scan_net eq "NULL"} {
  puts "FAIL case: $spare_flop/Q is on no net"
  exit 1
}

# Take the first diode of the other set in name order
set diodes {}
foreach inst [$block getInsts] {
  if {[string match spare_${diode_set}_diode_* [$inst getName]]} {
    lappend diodes [$inst getName]
  }
}
if {![llength $diodes]} {
  puts "FAIL case: set $diode_set has no diode"
  exit 1
}
set diode [$block findInst [lindex [lsort -dictionary $diodes] 0]]

# Connect the diode to the scan net, as the antenna repair can
$diode setDoNotTouch 0
[$diode findITerm DIODE] connect $scan_net
puts "Connected [$diode getName]/DIODE to [$scan_net getName], the scan output of $spare_flop"

write_db $::env(BAD_TO)
puts "Wrote $::env(BAD_TO)"
