# One spare hclk flop clocked through a chain of 24 delay cells, over 10 ns at the typical corner

set expected_failure "hclk spare setup late"

# Pick the last spare flop on hclk
set spare [lindex [lsort [lmap cell [get_cells spare_*_flop_hclk_*] {get_full_name $cell}]] end]
set leaf [get_full_name [get_nets -of_objects [get_pins $spare/CLK]]]

# Insert the chain between the leaf net and the flop
# The new nets have no extracted parasitics, so hclk parasitics fails as well.
disconnect_pin $leaf $spare/CLK
set previous $leaf
for {set index 0} {$index < 24} {incr index} {
  make_instance spare_late_delay_$index sky130_fd_sc_hd__dlygate4sd3_1
  connect_pin $previous spare_late_delay_$index/A
  make_net spare_late_net_$index
  connect_pin spare_late_net_$index spare_late_delay_$index/X
  set previous spare_late_net_$index
}
connect_pin $previous $spare/CLK
puts "$spare/CLK moved from $leaf behind 24 delay cells"
