# hclk port cut off from its tree

set expected_failure "hclk"
set port [[ord::get_db_block] findBTerm hclk]
$port disconnect
puts "Disconnected port hclk from its net"
