# Compare output of word 2 led through two gates to another register

set expected_failure "word 2"
set block [ord::get_db_block]
set prefix {u_encoder.g_word\[2\].u_word}

# Find the compare output that drives the flip bit of the target
set net [[[$block findInst "$prefix.target5\\\[32\\\]\$_DFF_P_"] findITerm D] getNet]
while {1} {
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate)} [[$source getMaster] getName]]} {
    break
  }
  set net [[$source findITerm A] getNet]
}

# Add a NAND2 and a NOR2 behind it, and move the D pin of flip4 onto their output
set nand [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_1] bad_cone_nand]
set nor [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__nor2_1] bad_cone_nor]
set middle [odb::dbNet_create $block bad_cone_middle]
set end [odb::dbNet_create $block bad_cone_end]
foreach pin {A B} {
  [$nand findITerm $pin] connect $net
  [$nor findITerm $pin] connect $middle
}
[$nand findITerm Y] connect $middle
[$nor findITerm Y] connect $end
set flip [[$block findInst "$prefix.flip4\$_DFF_P_"] findITerm D]
$flip disconnect
$flip connect $end
puts "Led [$net getName] through bad_cone_nand and bad_cone_nor to [[$flip getInst] getName]/D"
