# One spare hclk flop clocked from the output of the root buffer of hclk

set expected_failure "hclk spare hold early"

# Find the root buffer, the one load of the hclk port net
set root [get_cells -of_objects [get_pins -of_objects [get_nets hclk] -filter "direction == input"]]
set root_net [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]

# Move the first spare flop on hclk from its leaf net to the root buffer's output
# The moved pin is missing from the extracted parasitics, so hclk parasitics fails as well.
set spare [lindex [lsort [lmap cell [get_cells spare_*_flop_hclk_*] {get_full_name $cell}]] 0]
set leaf [get_full_name [get_nets -of_objects [get_pins $spare/CLK]]]
disconnect_pin $leaf $spare/CLK
connect_pin $root_net $spare/CLK
puts "$spare/CLK moved from $leaf to $root_net"
