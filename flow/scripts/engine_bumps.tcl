# Bump feed points for the IR analysis
# Each bump feeds its net at the bump's height on the nearest M9 strap of that net. The list is written
# as a [power] table that the sign-off configuration of the engine can include.
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        dict lappend straps $net_name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}

set sources [dict create VDD {} VSS {}]
foreach site [bump_sites $::env(RCE_BUMP_PITCH_UM)] {
  lassign $site net_name x y
  set nearest ""
  foreach strap_x [dict get $straps $net_name] {
    if {$nearest == "" || abs($strap_x - $x) < abs($nearest - $x)} {
      set nearest $strap_x
    }
  }
  if {$nearest == "" || abs($nearest - $x) > 4.0} {
    utl::error FLW 985 "No M9 strap of $net_name under the bump at ($x, $y)."
  }
  dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $nearest $y]
}

set file_name $::env(RESULTS_DIR)/bumps.toml
set stream [open $file_name w]
puts $stream "# Supply bumps of rce_engine at $::env(RCE_BUMP_PITCH_UM) um pitch, written by flow/scripts/engine_bumps.tcl"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $stream
puts "Bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS, written to $file_name"

source [file join [file dirname [info script]] check_supply.tcl]
