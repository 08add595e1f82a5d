# Cost compare of word 3 also read by a gate outside the coded word

set expected_failure "A word 3"

# Find the compare behind the flip bit of the target
set prefix {u_encoder.g_word[3].u_word}
set compare [lindex [logic_source [pin_net [register $prefix.target5\[32\]] D]] 0]

# Hang a NAND2 on it, whose output leads to the D pin of another register
set block [ord::get_db_block]
set nand [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_1] bad_word_load_nand]
[$nand findITerm A] connect $compare
[$nand findITerm B] connect $compare
set flip [[register $prefix.flip4] findITerm D]
$flip disconnect
$flip connect [odb::dbNet_create $block bad_word_load_out]
[$nand findITerm Y] connect [$flip getNet]
puts "Led [plain [$compare getName]] through bad_word_load_nand to [pin_name $flip]"
