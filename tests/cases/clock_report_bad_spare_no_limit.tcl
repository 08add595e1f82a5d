# Hold-side early limit of the hclk spare flops missing

set expected_failure "input"
unset ::env(CLOCK_SPARE_EARLY_MAX_hclk)
puts "CLOCK_SPARE_EARLY_MAX_hclk unset"
