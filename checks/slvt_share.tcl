# SLVT share of the standard cells, per level and for the whole engine

source [file join [file dirname [info script]] layout_counts.tcl]

set limit $::env(RCE_SLVT_LIMIT_PCT)
set levels [read_levels]
if {$levels eq ""} {
  puts "FAIL slvt-share: a database is missing"
  exit 1
}
set tile_copies [lindex $levels 2]

# Cells are counted as the plan and sign-off count placed cells: taps, fill and decap (LEF classes CORE
# WELLTAP and CORE SPACER) are left out, and so are the tile copies at the top.
set rows {}
foreach {level block copies} $levels {
  set counts [flavour_counts $block]
  lappend rows $level $copies $counts
}

set engine_cells 0
set engine_slvt 0
set failed 0
puts "Standard cells by flavour (taps, fill, decap and tile copies not counted)"
puts [format "%-8s %7s %9s %9s %9s %9s %8s %s" level copies cells LVT SLVT other SLVT% verdict]
foreach {level copies counts} $rows {
  set cells [dict get $counts cells]
  set slvt [dict get $counts SL]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  set verdict [expr {$share <= $limit ? "ok" : "over"}]
  if {$share > $limit || $cells == 0} {
    incr failed
  }
  puts [format "%-8s %7d %9d %9d %9d %9d %7.1f%% %s" $level $copies $cells [dict get $counts L] $slvt \
    [expr {$cells - [dict get $counts L] - $slvt}] $share $verdict]
  incr engine_cells [expr {$copies * $cells}]
  incr engine_slvt [expr {$copies * $slvt}]
}
set share [expr {$engine_cells ? 100.0 * $engine_slvt / $engine_cells : 0.0}]
set verdict [expr {$share <= $limit ? "ok" : "over"}]
if {$share > $limit || $tile_copies == 0} {
  incr failed
}
puts [format "%-8s %7s %9d %9s %9d %9s %7.1f%% %s" engine "$tile_copies+1" $engine_cells "" $engine_slvt "" $share $verdict]

if {$failed} {
  puts "FAIL slvt-share: $failed of 3 shares over $limit%"
  exit 1
}
puts "PASS slvt-share: tile, top and engine at most $limit%"
