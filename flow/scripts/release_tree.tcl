# Cells held as built during repair are released, so that the final report's global_connect ties their
# supplies. It skips dont-touch instances, which left the 1,330 tree buffers of r10b without VDD and VSS.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 997 "Instances released from dont-touch: $released"
