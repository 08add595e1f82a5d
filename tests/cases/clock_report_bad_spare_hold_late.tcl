# One spare hclk flop clocked through two delay cells

set expected_failure "hclk spare hold late"

# Pick the first spare flop on hclk
set spare [lindex [lsort [lmap cell [get_cells spare_*_flop_hclk_*] {get_full_name $cell}]] 0]
set leaf [get_full_name [get_nets -of_objects [get_pins $spare/CLK]]]

# Insert the chain between the leaf net and the flop
# The new nets have no extracted parasitics, so hclk parasitics fails as well.
disconnect_pin $leaf $spare/CLK
set previous $leaf
foreach index {0 1} {
  make_instance spare_late_delay_$index sky130_fd_sc_hd__dlygate4sd3_1
  connect_pin $previous spare_late_delay_$index/A
  make_net spare_late_net_$index
  connect_pin spare_late_net_$index spare_late_delay_$index/X
  set previous spare_late_net_$index
}
connect_pin $previous $spare/CLK
puts "$spare/CLK moved from $leaf behind 2 delay cells"
