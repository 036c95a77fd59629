# Bump feed points for the IR analysis
# The list is written as a [power] table that the sign-off configuration of the engine can include.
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

# A bump's pad, RCE_BUMP_PAD_UM on a side, lands on every M9 strap of its net that it covers, and each
# of those straps becomes a feed point at the bump's height.
set half [expr {$::env(RCE_BUMP_PAD_UM) / 2.0}]
set sources [dict create VDD {} VSS {}]
foreach site [bump_sites $::env(RCE_BUMP_PITCH_UM)] {
  lassign $site net_name x y
  set covered 0
  foreach strap_x [lsort -real -unique [dict get $straps $net_name]] {
    if {abs($strap_x - $x) <= $half} {
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $y]
      incr covered
    }
  }
  if {$covered == 0} {
    utl::error FLW 985 "No M9 strap of $net_name under the bump at ($x, $y)."
  }
}

set file_name $::env(RESULTS_DIR)/bumps.toml
set stream [open $file_name w]
puts $stream "# Supply bumps of rce_engine at $::env(RCE_BUMP_PITCH_UM) um pitch, written by flow/scripts/engine_bumps.tcl"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $stream
puts "Bump feed points: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS, written to $file_name"

source [file join [file dirname [info script]] check_supply.tcl]
