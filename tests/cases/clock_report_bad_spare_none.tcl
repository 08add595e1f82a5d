# Every spare hclk flop taken off the tree

set expected_failure "hclk spares"

# Disconnect the clock pins of the spare flops
set count 0
foreach cell [get_cells spare_*_flop_hclk_*] {
  set pin [get_pins [get_full_name $cell]/CLK]
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  incr count
}
puts "$count spare hclk flops disconnected from the tree"
