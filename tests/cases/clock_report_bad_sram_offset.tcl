# SRAM offset limit set below the largest offset of the 11 macros

set expected_failure "sram offset"
set ::env(CLOCK_SRAM_OFFSET_MAX) 0.005
puts "SRAM offset limit set to $::env(CLOCK_SRAM_OFFSET_MAX) ns"
