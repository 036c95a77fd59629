# Power corner of the IR report: the kit's typical libraries (TT, 0.70 V), as sign-off computes power

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsort [glob $platform/lib/NLDM/*VT_TT_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}

read_db $::env(IR_ODB)
