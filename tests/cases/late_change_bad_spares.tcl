# Spares removed around the compare of word 3

set expected_failure "word 3"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the compare output that drives the flip bit of the target
set net [[[$block findInst {u_encoder.g_word\[3\].u_word.target5\[32\]$_DFF_P_}] findITerm D] getNet]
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
lassign [$source getLocation] compare_x compare_y

# Remove every spare within reach of it
set removed 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match spare_* [$inst getName]] && hypot($x - $compare_x, $y - $compare_y) < 160 * $dbu} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed spare cells within 160 um of [$source getName]"
