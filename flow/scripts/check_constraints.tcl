# Constraint check of one mode's SDC on the synthesized netlist
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] reports.tcl]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set sdc $::env(RCE_CHECK_SDC)
set mode [file rootname [file tail $sdc]]

# Every warning of the SDC read counts, since a name that matches nothing only warns.
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set sdc_faults {}
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend sdc_faults $line
  }
}

set findings {}
if {$::env(RCE_CHECK_SETUP)} {
  set findings [setup_check_findings $::env(REPORTS_DIR)/check_setup_$mode.rpt]
}

puts "Constraints of $mode: [llength $sdc_faults] read warnings, [expr {$::env(RCE_CHECK_SETUP) ? [llength $findings] : {no}}] check_setup findings"
foreach line [concat $sdc_faults $findings] {
  puts "  $line"
}
if {[llength $sdc_faults] > 0 || [llength $findings] > 0} {
  utl::error FLW 930 "Constraints of $mode are not clean (see $::env(REPORTS_DIR)/check_setup_$mode.rpt)."
}
