# Functional paths of a placed or routed stage, with the test pins held as in functional use
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RCE_STAGE).odb $::env(RCE_STAGE).sdc
set_case_analysis 0 [get_ports scan_en]
if {[llength [get_ports -quiet test_mode]] > 0} {
  set_case_analysis 0 [get_ports test_mode]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/paths_$::env(RCE_STAGE).rpt
report_checks -path_delay max -group_path_count 60 -format end > $report
report_checks -path_delay max -group_path_count 60 -unique_paths_to_endpoint -format end -fields {} >> $report
foreach path [find_timing_paths -path_delay max -group_path_count 400 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set class [regsub -all {\[[0-9]+\]|[0-9]+} $start N]
  if {![info exists seen($class)]} {
    set seen($class) 1
    puts [format "%8.1f  %s -> %s" [get_property $path slack] $start [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
