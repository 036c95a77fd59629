# Checks and figures at placement
if {![info exists report_stage]} {
  set report_stage "global placement"
}
set report_name [string map {" " _} $report_stage]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] check_supply.tcl]

set block [ord::get_db_block]

# Scan pins
set open_scan {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] == "NULL"} {
        lappend open_scan "[$inst getName]/$pin"
      }
    }
  }
}
if {[llength $open_scan] > 0} {
  utl::error FLW 950 "[llength $open_scan] scan pins are open, first [lindex $open_scan 0]."
}

# Constraints on the placed netlist
set findings [setup_check_findings $::env(REPORTS_DIR)/check_setup_$report_name.rpt]
if {[llength $findings] > 0} {
  foreach line $findings {
    puts "  $line"
  }
  utl::error FLW 951 "check_setup is not clean at $report_stage (see $::env(REPORTS_DIR)/check_setup_$report_name.rpt)."
}

# Figures
set counts [report_cell_counts $report_stage $::env(REPORTS_DIR)/cells_$report_name.rpt]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {100.0 * [dict get $counts area_um2] * $dbu * $dbu / $free_area}]

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/worst_path_$report_name.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/endpoints_$report_name.rpt
set worst [sta::worst_slack_cmd max]
set classes {}
foreach {class from to} [list register [all_registers -clock_pins] [all_registers -data_pins] \
                               input [all_inputs] [all_registers -data_pins] \
                               output [all_registers -clock_pins] [all_outputs]] {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
  if {$path != ""} {
    lappend classes [format "%s %.1f" $class [get_property $path slack]]
  }
}
puts [format "At $report_stage: %d instances, utilization %.1f%% of the free core, worst setup slack %.1f ps (%s), SLVT %s%%" \
  [dict get $counts all] $utilization [expr {$worst * 1e12}] [join $classes ", "] [dict get $counts slvt_pct]]
puts [exec cat $::env(REPORTS_DIR)/worst_path_$report_name.rpt]
