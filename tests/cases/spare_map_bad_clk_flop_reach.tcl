# Spare clk flops of the west half in use

set expected_failure "clk flop reach"
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Take D of each flop off the tie net, which marks the flop used
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match spare_*_flop_clk_* [$inst getName]] && $x < $middle} {
    $inst setDoNotTouch 0
    [$inst findITerm D] disconnect
  }
}
