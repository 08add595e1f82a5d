# Signals allowed on met5, chains of 1,200 flops

set expected_failure "top routing layer"
dict set settings MAX_ROUTING_LAYER met5
dict set settings SCAN_CHAIN_MAX 1200
