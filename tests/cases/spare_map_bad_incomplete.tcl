# One spare set without its XOR gates

set expected_failure "spare sets"
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_17_xor2_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
