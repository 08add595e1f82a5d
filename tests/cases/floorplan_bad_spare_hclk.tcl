# Spare hclk flop of one west set moved onto clk

set expected_failure "spare flops"
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set west_edge [expr {[[$block getCoreArea] xMin] + 500 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_hclk_0 [$inst getName]] && [lindex [$inst getLocation] 0] < $west_edge} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    puts "Moved [$inst getName] onto clk"
    break
  }
}
