# Every functional hclk register taken off the tree, the spare flops left on it

set expected_failure "hclk sinks"

# Disconnect the clock pins of the registers that are not spare flops
set count 0
foreach pin [all_registers -clock [get_clocks hclk] -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[string match spare_* $pin_name]} {
    continue
  }
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin_name
  incr count
}
puts "$count functional hclk register clock pins disconnected from the tree"
