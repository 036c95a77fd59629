# Extraction of the open database in a session of its own
# OpenRCX orders every net's wires before it extracts them, and the ordered wires, written back, are no
# longer the router's: on r13 the tile's DEF came out with joined paths whose ends and joints broke
# thousands of corner-spacing rules and lost two M2 wires in the GDS. So the database is written to a
# scratch file, extracted in another OpenROAD session, and only its SPEF is read back, once per scene.
proc rce_extract_outside {name} {
  set scratch $::env(RESULTS_DIR)/$name.extract.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.extract.tcl
  write_db $scratch
  set stream [open $script w]
  puts $stream [list read_db $scratch]
  puts $stream [list define_process_corner -ext_model_index 0 X]
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/$name.extract.log 2>@1
  file delete $scratch $script
  if {![file exists $spef]} {
    utl::error FLW 983 "No SPEF from the extraction of $name (see $::env(LOG_DIR)/$name.extract.log)."
  }
  foreach scene [sta::get_scenes] {
    read_spef -corner $scene $spef
  }
}
