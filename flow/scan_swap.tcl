# Scan flops in place of plain flops

source $::env(FLOW_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "No scan_en net"
}

# Replace each flop by its twin under the same name, enabled from scan_en
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
if {[llength $kept]} {
  utl::error FLW 932 "Sequential cells without a scan twin: [lrange $kept 0 9]"
}

# Read the constraints again, since the exceptions that named the replaced flops went with them
read_sdc $::env(FLOW_SDC_FILE)
