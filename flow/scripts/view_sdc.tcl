# Hand-off SDC of one mode, read on the final layout as sign-off reads it

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RCE_VIEW_STAGE).odb
set spef $::env(RESULTS_DIR)/$::env(RCE_VIEW_STAGE).spef
if {![file exists $spef]} {
  utl::error FLW 1260 "No $spef to measure the clock arrivals on."
}
foreach scene [sta::get_scenes] {
  read_spef -corner $scene $spef
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC finds through
# the sign-off command's Tcl. Written back, each budget names that register's clock pin, so the file reads
# in any timer without that Tcl.
set mode $::env(RCE_VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(RCE_VIEW_SDC)
set_propagated_clock [all_clocks]

# write_sdc gives the values in the libraries' units and does not name them.
set file_name $::env(RCE_VIEW_FILE)
write_sdc -no_timestamp $file_name
set stream [open $file_name]
set text [read $stream]
close $stream
set units "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
if {![regsub -line {^current_design .*$} $text "&\n$units" text]} {
  utl::error FLW 1263 "$file_name: no current_design line to put the units after."
}
set stream [open $file_name w]
puts -nonewline $stream $text
close $stream
set clocks [regexp -all -line {^create_clock } $text]
set references [regexp -all {\-reference_pin } $text]
if {$clocks == 0} {
  utl::error FLW 1261 "$file_name: no clock written."
}
puts "View SDC $mode: $file_name, $clocks clocks, $references delays against a reference pin"
