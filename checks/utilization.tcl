# Utilization and instance counts of both levels, beside the floorplan's targets

source [file join [file dirname [info script]] layout_counts.tcl]

proc setting {file key} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^(?:export\\s+)?$key\\s*\\??=\\s*(\[^#\]*)" $text -> value]} {
    error "$key is not set in $file"
  }
  return [string trim $value]
}

set root $::env(RCE_ROOT)
set levels [read_levels]
if {$levels eq ""} {
  puts "FAIL utilization: a database is missing"
  exit 1
}

# Targets of the floorplan document and the specification
set tile_config $root/flow/tile/config.mk
set target(tile,utilization) "[setting $tile_config RCE_UTILIZATION_PCT]% at floorplan"
set target(tile,aspect) [setting $tile_config RCE_ASPECT_RATIO]
set target(tile,cells) "about 25,000 (sign-off plans [setting $root/signoff/rce_tile.limits.toml cells])"
set target(top,cells) "about 14,000 (sign-off plans [setting $root/signoff/rce_engine.limits.toml cells])"
set target(top,copies) 8
set target(engine,all) "about 214,000"

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc size {block box} {
  return [format "%.3f x %.3f" [um $block [$box dx]] [um $block [$box dy]]]
}

# Figures
foreach {level block copies} $levels {
  set counts [flavour_counts $block]
  set core [$block getCoreArea]
  set free [expr {[um $block [$core dx]] * [um $block [$core dy]] - [dict get $counts macro_area]}]
  set cell_area [dict get $counts cell_area]
  set all [expr {[dict get $counts cells] + [dict get $counts tap] + [dict get $counts fill]}]
  set figure($level,die) [size $block [$block getDieArea]]
  set figure($level,core) [size $block $core]
  set figure($level,aspect) [format %.2f [expr {double([$core dx]) / [$core dy]}]]
  set figure($level,free) [format %.1f $free]
  set figure($level,cell_area) [format %.1f $cell_area]
  set figure($level,utilization) [format %.1f%% [expr {100.0 * $cell_area / $free}]]
  set figure($level,with_taps) [format %.1f%% [expr {100.0 * ($cell_area + [dict get $counts tap_area]) / $free}]]
  set figure($level,all) $all
  set figure($level,cells) [dict get $counts cells]
  set figure($level,taps) [dict get $counts tap]
  set figure($level,fill) [dict get $counts fill]
  if {$level eq "top"} {
    set figure($level,copies) [dict get $counts macro]
  }
  set copies_of($level) $copies
}
set figure(engine,all) [expr {$copies_of(tile) * $figure(tile,all) + $figure(top,all)}]
set figure(engine,cells) [expr {$copies_of(tile) * $figure(tile,cells) + $figure(top,cells)}]

set rows {
  die "die (um)"
  core "core (um)"
  aspect "core aspect, width to height"
  free "core area less tile copies (um2)"
  cell_area "cell area, no fill or tap (um2)"
  utilization "utilization, cells"
  with_taps "utilization, cells and taps"
  all "instances, all"
  cells "instances, no fill or tap"
  taps "taps"
  fill "fill and decap"
  copies "tile copies"
}
proc cell {name} {
  upvar $name value
  if {[info exists value]} {
    return $value
  }
  return ""
}
puts "Utilization and instance counts, with the targets of the floorplan document and the specification"
puts [format "%-33s %-17s %-35s %-17s %-35s %-8s %s" figure tile target top target engine target]
foreach {key label} $rows {
  puts [format "%-33s %-17s %-35s %-17s %-35s %-8s %s" $label [cell figure(tile,$key)] [cell target(tile,$key)] \
    [cell figure(top,$key)] [cell target(top,$key)] [cell figure(engine,$key)] [cell target(engine,$key)]]
}
puts "Utilization is the cell area over the core area less the tile copies. The engine counts\
  $copies_of(tile) tiles and the top."

puts "PASS utilization: report written, both databases read"
