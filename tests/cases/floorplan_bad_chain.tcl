# Scan input of one flop left open

set expected_failure "scan chains"
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}
