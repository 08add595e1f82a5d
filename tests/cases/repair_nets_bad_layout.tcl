# Repair buffer renamed, so the layout no longer matches the power table

set expected_failure "power"
set inst [[ord::get_db_block] findInst rebuffer10000]
$inst rename rebuffer9000001
puts "Renamed rebuffer10000 to rebuffer9000001, a name that the power table lacks"
