# Timing of the engine with its eight tile copies flat, or of one level alone, in one mode and corner

source [file join [file dirname [info script]] timing_common.tcl]

set started [clock seconds]
proc step {name} {
  puts "$name: [expr {[clock seconds] - $::started}] s"
  flush stdout
}
set scope $::env(RCE_SCOPE)
set mode $::env(RCE_MODE)
set corner $::env(RCE_CORNER)
set result [dict create scope $scope mode $mode corner $corner]

# Inputs
set views {}
switch -- $scope {
  flat {
    set netlists [list $::env(RCE_ENGINE_NETLIST) $::env(RCE_TILE_NETLIST)]
    set spefs [list $::env(RCE_ENGINE_SPEF) $::env(RCE_TILE_SPEF)]
    set sdc $::env(RCE_ENGINE_SDC)
    set design rce_engine
  }
  top {
    set netlists [list $::env(RCE_ENGINE_NETLIST)]
    set spefs [list $::env(RCE_ENGINE_SPEF)]
    set sdc $::env(RCE_ENGINE_SDC)
    set views [list $::env(RCE_TILE_VIEW)]
    set design rce_engine
  }
  tile {
    set netlists [list $::env(RCE_TILE_NETLIST)]
    set spefs [list $::env(RCE_TILE_SPEF)]
    set sdc $::env(RCE_TILE_SDC)
    set design rce_tile
  }
}
set missing [need_files {*}$netlists {*}$spefs $sdc {*}$views]
if {[llength $missing]} {
  dict set result missing $missing
  write_result $::env(RCE_RESULT) $result
  puts "FAIL $scope $mode $corner: missing [join $missing {, }]"
  exit 1
}

read_corner_liberty $corner $mode $netlists
foreach view $views {
  read_liberty $view
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
step linked

# Parasitics
# The tile is one layout, so its SPEF is read once for every copy, under that copy's path.
read_spef [lindex $spefs 0]
set copies {}
if {$scope eq "flat"} {
  foreach copy [get_cells -filter "ref_name == rce_tile" *] {
    if {[get_property $copy is_hierarchical]} {
      read_spef -path [escaped [get_full_name $copy]] [lindex $spefs 1]
      lappend copies $copy
    }
  }
  dict set result copies [llength $copies]
}

step parasitics

# Port budgets count from the mean clock arrival at the top's own registers, as sign-off takes them with
# the tiles as blocks. Flat, the mean would take in every register of the copies too (about 9 ps earlier
# on e20 at SS), so the flat session uses the reference registers that the top session chose.
if {$scope eq "flat"} {
  set top_result $::env(RCE_TOP_RESULT)
  set references {}
  if {[file readable $top_result]} {
    set stream [open $top_result]
    foreach line [split [read $stream] "\n"] {
      if {[lindex $line 0] eq "references"} {
        set references [lindex $line 1]
      }
    }
    close $stream
  }
  if {[llength $references] != 4} {
    dict set result missing [list "port references in $top_result"]
    write_result $::env(RCE_RESULT) $result
    puts "FAIL $scope $mode $corner: no port references in $top_result"
    exit 1
  }
  set ::port_reference $references
  dict set result references $references
}
read_mode_sdc $mode $sdc
if {$scope eq "top"} {
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    lappend references $clock $label
  }
  dict set result references $references
}
step constraints
set unannotated [unannotated_drivers]
dict set result unannotated [llength $unannotated]
dict set result unannotated_names [lrange $unannotated 0 4]

step annotation

# Slack
foreach {check side} {setup max hold min} {
  dict set result ${check}_wns [ps [sta::worst_slack_cmd $side]]
  dict set result ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
  dict set result ${check}_failing [sta::endpoint_violation_count $side]
  step $check
}

proc path_line {path} {
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc worst_paths {side count args} {
  set lines {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args] {
    lappend lines [path_line $path]
  }
  return [lrange $lines 0 [expr {$count - 1}]]
}

# Part of the engine that a pin lies in
proc owner_of {pin} {
  foreach name $::copy_names {
    if {[string first $name/ $pin] == 0} {
      return $name
    }
  }
  return top
}

# Worst path to the targets from inside their part and from elsewhere, among the 200 worst paths to them
proc split_paths {side targets owner} {
  set inside ""
  set outside ""
  foreach path [find_timing_paths -path_delay $side -to $targets -group_path_count 200 -endpoint_path_count 2 \
    -sort_by_slack] {
    set from_inside [expr {[owner_of [get_full_name [get_property $path startpoint]]] eq $owner}]
    if {$from_inside && $inside eq ""} {
      set inside [path_line $path]
    } elseif {!$from_inside && $outside eq ""} {
      set outside [path_line $path]
    }
    if {$inside ne "" && $outside ne ""} {
      break
    }
  }
  return [list $inside $outside]
}

foreach {check side} {setup max hold min} {
  dict set result ${check}_worst [worst_paths $side 3]
}
step paths

# Paths across the tile boundary
if {$scope eq "flat"} {
  set boundary [get_pins -of_objects $copies]
  foreach {check side} {setup max hold min} {
    dict set result ${check}_crossing [worst_paths $side 5 -through $boundary]
  }
  step crossing

  # Endpoints of each copy and of the top
  set copy_names [lmap copy $copies {get_full_name $copy}]
  foreach name $copy_names {
    set cells [get_cells [escaped $name]/*]
    foreach {check side} {setup max hold min} {
      lassign [split_paths $side $cells $name] inside outside
      dict set result ${check}_in_copy $name $inside
      dict set result ${check}_into_copy $name $outside
    }
  }
  set top_cells [concat [get_cells -filter "ref_name != rce_tile" *] [all_outputs]]
  foreach {check side} {setup max hold min} {
    lassign [split_paths $side $top_cells top] inside outside
    dict set result ${check}_at_top $inside
    dict set result ${check}_out_of_copies $outside
  }
  step endpoints
}

# Mean clock latency of each copy's registers and of the top's, midway between early and late, and the
# registers that no rising clock edge reaches
dict set result unclocked 0
set latencies {}
set home [expr {$scope eq "tile" ? "tile" : "top"}]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "rce_tile"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    dict incr result unclocked
    continue
  }
  set owner [expr {[regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> copy] ? $copy : $home}]
  dict lappend latencies $owner [expr {($early + $late) / 2.0}]
}
dict for {owner values} $latencies {
  dict set result latency $owner [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Raw resets
# The SDC bounds core_rst_n and fab_rst_n with set_max_delay -ignore_clock_latency and cuts their hold,
# because each reaches only the asynchronous clears of its two-stage reset synchronizers (two of them for
# core_rst_n), which re-time the release. The functional session of the engine alone proves the reach:
# every timing endpoint in the fan-out of each raw reset must be the clear or set pin of an asynchronous
# flop inside one of its synchronizers.
if {$scope eq "top" && $mode eq "func"} {
  set reach {}
  foreach {name owners} [expr {[info exists ::env(RCE_RAW_RESETS)] ? $::env(RCE_RAW_RESETS) : \
      {core_rst_n {u_core_reset_sync u_core_reset_sync_east} fab_rst_n u_fab_reset_sync}}] {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      dict lappend reach $name "no port"
      continue
    }
    # The loads of the port's net, through buffers and inverters
    set endpoints {}
    set nets [get_nets -quiet $name]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $out]
            if {$next ne "" && [get_full_name $next] ni $seen} {
              lappend seen [get_full_name $next]
              lappend nets $next
            }
          }
        } else {
          lappend endpoints $pin
        }
      }
    }
    if {![llength $endpoints]} {
      dict lappend reach $name "no endpoint"
    }
    foreach pin $endpoints {
      set pin_name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set inside 0
      foreach owner $owners {
        if {[string first $owner. $pin_name] == 0 || [string first $owner/ $pin_name] == 0} {
          set inside 1
        }
      }
      set ok [expr {$inside && [get_property $pin lib_pin_name] in {RESETN SETN} \
        && [regexp {^(DFFASR|ASYNC_DFF)} [get_property $cell ref_name]]}]
      dict lappend reach $name [list $pin_name [expr {$ok ? "clear" : "other"}]]
    }
  }
  dict set result raw_resets $reach
  step raw_resets
}

# Scan enable at the shift clock
# Sign-off holds scan_en constant in both modes, and the flow cuts its setup, so no mode times the paths
# from it. In test it changes at the tester's clock, between the shift and the capture cycles. The shift
# session therefore frees it, after every other figure of the session, and times every path from it at
# the shift clock, setup and hold. The engine's test_mode stays held: it selects test for a whole test
# session, set before the first shift and held through shift and capture, and does not change at the
# tester's clock. In test the engine's two clocks both come from the tester's shift clock, so the session
# also takes away the bounds between them, which are made for the functional crossings, and times the
# enable's paths into either domain at the shift period.
if {$mode eq "shift"} {
  set test_pins [get_ports -quiet scan_en]
  dict set result test_pins [lmap pin $test_pins {get_full_name $pin}]
  foreach pin $test_pins {
    unset_case_analysis $pin
  }
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        unset_path_exceptions -from $from -to $to
      }
    }
  }
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from $test_pins -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    dict set result test_pins_$check [expr {[finite $slack] ? [format %.1f $slack] : "untimed"}]
    dict set result test_pins_${check}_endpoint \
      [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]
  }
  step test_pins
}

dict set result seconds [expr {[clock seconds] - $started}]
write_result $::env(RCE_RESULT) $result
puts [format "%s %s %s: setup %s ps (%s), hold %s ps (%s), %d s" $scope $mode $corner \
  [dict get $result setup_wns] [dict get $result setup_tns] [dict get $result hold_wns] [dict get $result hold_tns] \
  [dict get $result seconds]]
