# Timing model of a level at one corner, for the chip or for the level above
source [file join [file dirname [info script]] view_timing.tcl]

# Liberty of the corner
# The engine's model times each tile copy by the tile's own model (RCE_MODEL_TILE_DIR), written by this
# script in place of the tile's view: the view's checks lack the tile's on-chip variation and its outputs
# have no early arc (below).
set corner $::env(RCE_MODEL_CORNER)
define_corners $corner
set tile_models 0
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  if {[info exists ::env(RCE_MODEL_TILE_DIR)] && [file tail $lib_file] eq "rce_tile_$corner.lib"} {
    set lib_file $::env(RCE_MODEL_TILE_DIR)/rce_tile_$corner.lib
    if {![file readable $lib_file]} {
      utl::error FLW 968 "No tile model $lib_file for the $corner model."
    }
    incr tile_models
  }
  read_liberty -corner $corner $lib_file
}
if {[info exists ::env(RCE_MODEL_TILE_DIR)] && $tile_models != 1} {
  utl::error FLW 967 "The $corner Liberty files name $tile_models tile views of the $corner corner."
}

set stage $::env(RCE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed level is modelled from its extraction only. Placed levels, for trials of the script, get the
# placement estimate.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string compare $stage 5] < 0} {
  source $::env(RCE_SCRIPTS)/pre_cts.tcl
  estimate_parasitics -placement
} else {
  utl::error FLW 969 "No SPEF of the routed $::env(DESIGN_NAME): $spef."
}

# Constraints
# The functional SDC is read without the clocks' and inputs' drivers (::writing_views), and with the
# budgets counted from the clock edge at the pins, as before the tree: write_timing_model does not read
# the budgets, but the correction below compares slacks, and a reference register's arrival would move
# with the derates. The tree itself is timed as built.
set ::writing_views 1
read_sdc $::env(RCE_FUNC_SDC)
set_clock_latency -source 0 [all_clocks]
if {[string compare $stage 4_cts] >= 0} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 0 [all_clocks]
}

# The tile's model for the engine takes the transition that the engine's tree delivers to its clock pin,
# as measured on the routed engine. The tile's views, which the engine's flow and sign-off read before the
# engine exists, take the transition that the engine's tree is built to deliver (RCE_VIEW_CLOCK_SLEW_corner).
set clock_slew ""
if {[info exists ::env(RCE_MODEL_CLOCK_SLEW_DIR)]} {
  set stream [open $::env(RCE_MODEL_CLOCK_SLEW_DIR)/clock_slew_$corner.txt]
  set clock_slew [string trim [read $stream]]
  close $stream
} elseif {[info exists ::env(RCE_VIEW_CLOCK_SLEW_$corner)]} {
  set clock_slew $::env(RCE_VIEW_CLOCK_SLEW_$corner)
}
if {$clock_slew ne ""} {
  if {![string is double -strict $clock_slew] || $clock_slew < 0} {
    utl::error FLW 1283 "Clock transition '$clock_slew' of the $corner model is no time."
  }
  set_input_transition $clock_slew [get_ports [lmap source [get_property [all_clocks] sources] {get_full_name $source}]]
  puts "Model $corner: clock transition $clock_slew ps at the clock pins"
}

file mkdir $::env(RCE_MODEL_DIR)
set model $::env(RCE_MODEL_DIR)/$::env(DESIGN_NAME)_$corner.lib
set limit [view_slew_limit $corner]
set text [view_with_slew_tables $model $::env(DESIGN_NAME)_$corner $limit $corner]

# On-chip variation in the input checks
# write_timing_model times the level without its derates. Each arc is nominal, and the chip derates it
# like any cell's. Each input check is the nominal input path less the nominal clock latency, though,
# and checks are not derated, while the level's own timing takes the late input path against the early
# clock for setup, and the other way round for hold (5% of both, some 25 ps on a 400 ps tree). Each
# check therefore gets the difference between its input's slack without and with the derates, at every
# input transition of its table.
set scratch $model.derates.sdc
write_sdc -no_timestamp $scratch
set stream [open $scratch]
set derates [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_timing_derate\s}]
close $stream
file delete $scratch
if {![llength $derates]} {
  utl::error FLW 966 "No derate in the constraints of the $corner model."
}

# The checks and the clocks that each input is checked against
set inputs {}
foreach port [all_inputs -no_clocks] {
  dict set inputs [get_full_name $port] $port
}
set pattern {(rise|fall)_constraint\(rce_input_slew\) \{ values\("([^"]*)"\); \}}
set checks {}
set clocks {}
foreach group [regexp -all -inline -indices {\n[ \t]*timing\(\)\s*\{(?:[^\{\}]|\{[^\{\}]*\})*\}} $text] {
  lassign $group start end
  set body [string range $text $start $end]
  if {![regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $body -> check edge]} {
    continue
  }
  regexp -start [string last "pin(" $text $start] {pin\(\s*"?([^")]+)"?\s*\)} $text -> name
  if {![dict exists $inputs $name] || ![regexp {related_pin\s*:\s*"?(\w+)"?\s*;} $body -> clock]} {
    utl::error FLW 965 "$model: $check check on $name, which is no data input, or with no related pin."
  }
  lappend checks [list $start $end $name $clock $check [string map {rising rise falling fall} $edge]]
  if {![dict exists $clocks $name] || $clock ni [dict get $clocks $name]} {
    dict lappend clocks $name $clock
  }
}

# Slack of each check and data transition, with and without the derates. An input checked against one
# clock takes its own slack, and one checked against both (the test pins) the worst path to each clock.
proc check_slack {port clocks clock check transition} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  if {[llength $clocks] == 1} {
    return [get_property $port slack_${side}_$transition]
  }
  set paths [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $side \
    -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
}

foreach slew [view_slews $limit] {
  view_input_transition $slew
  foreach derated {1 0} {
    if {$derated} {
      foreach derate $derates {
        eval $derate
      }
    } else {
      unset_timing_derate
    }
    dict for {name related} $clocks {
      foreach clock $related {
        foreach check {setup hold} {
          foreach transition {rise fall} {
            dict lappend slacks($derated) $name,$clock,$check,$transition \
              [check_slack [dict get $inputs $name] $related $clock $check $transition]
          }
        }
      }
    }
  }
}

# Asynchronous inputs
# The engine's SDC bounds each raw reset from its pin to its synchronizer (set_max_delay
# -ignore_clock_latency), but write_timing_model counts the check from the clock edge at the
# synchronizer, which would give the chip the engine's whole tree as slack. The check of such an input
# gets the tree's latency back, so that it counts from the clock edge at the pin, as the bound does.
set latencies {}
foreach name [expr {[info exists ::env(RCE_ASYNC_INPUTS)] ? $::env(RCE_ASYNC_INPUTS) : {}}] {
  if {![dict exists $clocks $name]} {
    continue
  }
  foreach transition {rise fall} {
    set paths [find_timing_paths -${transition}_from [dict get $inputs $name] -path_delay max \
      -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set clock_pin [get_property [lindex $paths 0] endpoint_clock_pin]
    foreach edge {rise fall} {
      dict set latencies $name,$transition,$edge [get_property $clock_pin arrival_min_$edge]
    }
  }
}

# The corrections, last check first so that the places ahead stay valid. A check that the level's own
# constraints leave untimed (from the test pins into fab_clk, whose hold the crossing exceptions cut)
# keeps its nominal value.
set corrected 0
set untimed {}
foreach record [lreverse $checks] {
  lassign $record start end name clock check edge
  set body [string range $text $start $end]
  set tables [regexp -all -inline -indices $pattern $body]
  for {set i [expr {[llength $tables] - 3}]} {$i >= 0} {incr i -3} {
    lassign [lrange $tables $i [expr {$i + 2}]] - transition values
    set transition [string range $body {*}$transition]
    set key $name,$clock,$check,$transition
    set latency 0
    if {[dict exists $latencies $name,$transition,$edge]} {
      set latency [dict get $latencies $name,$transition,$edge]
    }
    set timed [lmap slack [concat [dict get $slacks(1) $key] [dict get $slacks(0) $key]] {
      expr {[string is double -strict $slack] && abs($slack) < 1e20}
    }]
    if {0 ni $timed} {
      set new {}
      foreach value [split [string range $body {*}$values] ,] derated [dict get $slacks(1) $key] \
        nominal [dict get $slacks(0) $key] {
        lappend new [format %.5f [expr {[string trim $value] + $nominal - $derated + $latency}]]
      }
      set body [string replace $body {*}$values [join $new {, }]]
      incr corrected
    } elseif {1 ni $timed} {
      lappend untimed "$name $check $transition ($clock)"
    } else {
      utl::error FLW 964 "$model: $check of $name ($transition) against $clock timed at some transitions only."
    }
  }
  set text [string replace $text $start $end $body]
}
set asynchronous [lsort -unique [lmap key [dict keys $latencies] {lindex [split $key ,] 0}]]
puts "Model $corner: $corrected input checks corrected for on-chip variation, [llength $asynchronous]\
  asynchronous inputs for the clock tree"
if {[llength $untimed]} {
  puts "Model $corner: [llength $untimed] checks untimed by the SDC and left nominal: [join $untimed {, }]"
}

# Clock-to-output arcs from the level's own timing
# write_timing_model gives each clocked output arc as the arrival at the output's driving cell plus that
# cell's delay at the table's load, and the wire inside the level as the output pin's capacitance. It leaves
# out the wire's resistance and its share of the delay: on full5's tile at SS, the arc to wtr_data[156] at
# 1.44 fF read 347.9 ps against 360.1 ps in the tile's own timing, and the engine, which adds the pin's
# capacitance to its own net, read the tile's outputs 9.5 ps better than flat timing (o01). Each table of a
# clocked output arc is therefore measured here: the latest and earliest arrival from the clock edge at the
# pin, and the transition, at the output for every load of the table, nominal as the writer's arcs are. The
# output pins' capacitance becomes 0, since the measured arcs already hold the wire inside the level.
# The earliest arrival goes into an early twin of each arc, with min_delay_flag, which marks an arc for hold:
# the chip's hold check at the output needs the earliest path, which can be much shorter than the latest
# (the AHB read data, some 500 ps, comes from the read mux's far and near registers). OpenSTA does not read
# the flag, but takes the earlier of two parallel arcs for hold and the later for setup, which comes to the
# same. It keeps only one of two timing groups with the same pins and type, though, so the early arc also
# carries a constant sdf_cond, which sets it apart and means nothing to the timing.
# OpenSTA does not time a new load again on a port whose net has parasitics (on the tile, set_load left the
# arrivals as they were until the SPEF was read again), so the parasitics are read again at each load.
proc read_level_parasitics {} {
  if {[file exists $::spef]} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
set outputs {}
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] $port
}
set table_pattern $::view_arc_table_pattern
set arcs [regexp -all -inline -indices {\n[ \t]*timing\(\)\s*\{(?:[^\{\}]|\{[^\{\}]*\})*\}} $text]
set clocked {}
set loads {}
foreach group $arcs {
  lassign $group start end
  set body [string range $text $start $end]
  if {![regexp {timing_type\s*:\s*(\w+)\s*;} $body -> type] || $type ni {rising_edge falling_edge}} {
    continue
  }
  regexp -start [string last "pin(" $text $start] {pin\(\s*"?([^")]+)"?\s*\)} $text -> name
  if {$type ne "rising_edge" || ![dict exists $outputs $name] || \
      ![regexp {related_pin\s*:\s*"?(\w+)"?\s*;} $body -> clock]} {
    utl::error FLW 963 "$model: $type arc to $name, which is no output clocked on a rising edge, or with no related pin."
  }
  set tables [regexp -all -inline $table_pattern $body]
  if {[llength $tables] != 20} {
    utl::error FLW 1282 "$model: the clocked arc to $name has [expr {[llength $tables] / 5}] tables over the load, wanted 4."
  }
  set index ""
  foreach {- kind template table_index values} $tables {
    set table_index [lmap value [split $table_index ,] {string trim $value}]
    if {$index eq ""} {
      set index $table_index
    } elseif {$table_index ne $index} {
      utl::error FLW 1281 "$model: the $kind table of $name has loads $table_index, its first table $index."
    }
  }
  lappend loads {*}$index
  lappend clocked [list $start $end $name $clock]
}
set loads [lsort -real -unique $loads]
if {![llength $clocked]} {
  utl::error FLW 1280 "$model: no clocked output arc."
}
# Arcs from data inputs
# The writer folds a path from a data input to an output into the output's clocked arc, at the transition
# that the input had when the model was written. On full13 the engine's early arcs to the ten handshake
# outputs were test_mode's path through the reset gates, written at a 10 ps edge: 20 ps earlier at SS than
# flat timing with the 120 ps of the model check. The clocked arcs are therefore measured from the level's
# registers alone, and each timed path from a data input to an output becomes an arc of its own from that
# input, with tables over the input's transition and the output's load (both from the clock edge at the
# pins, as the SDC's budgets count, so that the chip adds the input's own arrival).
set input_arcs {}
dict for {input port} $inputs {
  foreach side {max min} {
    foreach path [find_timing_paths -from $port -to [all_outputs] -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      dict set input_arcs $input,$name,$side [list $input $name $side]
    }
  }
}

# The earliest or latest path to an output from a register clocked by the clock, or ""
proc register_path {clock port transition side} {
  foreach count {1 20} {
    foreach path [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $side \
        -group_path_count $count -endpoint_path_count $count] {
      if {![get_property [get_property $path startpoint] is_port]} {
        return $path
      }
    }
  }
  return ""
}

# The late clocked arcs are measured at the slowest input transition and the early ones at the sharpest,
# for the slews that merge with theirs on the way.
set input_slews [view_slews $limit]
set measured {}
foreach load $loads {
  set_load $load [all_outputs]
  read_level_parasitics
  foreach side {max min} {
    view_input_transition [expr {$side eq "max" ? $limit : [lindex $input_slews 0]}]
    foreach record $clocked {
      lassign $record - - name clock
      set port [dict get $outputs $name]
      foreach transition {rise fall} {
        set path [register_path $clock $port $transition $side]
        if {$path eq ""} {
          utl::error FLW 956 "$model: no $side path from a register on $clock to $name ($transition) at $load fF."
        }
        dict set measured $name,$transition,$side,arrival,$load \
          [get_property [lindex [get_property $path points] end] arrival]
        dict set measured $name,$transition,$side,slew,$load [get_property $port slew_${side}_$transition]
      }
    }
  }
  # Only the transition at the arcs' own inputs changes, which keeps each new timing small.
  foreach slew [expr {[dict size $input_arcs] ? $input_slews : {}}] {
    set_input_transition $slew [lmap input [lsort -unique [lmap arc [dict values $input_arcs] {lindex $arc 0}]] {
      dict get $inputs $input
    }]
    dict for {key arc} $input_arcs {
      lassign $arc input name side
      set port [dict get $outputs $name]
      foreach transition {rise fall} {
        foreach from {rise fall} {
          set paths [find_timing_paths -${from}_from [dict get $inputs $input] -${transition}_to $port \
            -path_delay $side -group_path_count 1]
          if {[llength $paths]} {
            set points [get_property [lindex $paths 0] points]
            dict set measured $key,$transition,$from,$slew,$load \
              [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            dict set measured $key,$transition,slew,$slew,$load [get_property $port slew_${side}_$transition]
          }
        }
      }
    }
  }
}

# The timing groups of the arcs from data inputs to one output, indented as the output's clocked arc
proc input_arc_groups {name outer} {
  global input_arcs measured input_slews loads model
  set inner "$outer  "
  set groups ""
  dict for {key arc} $input_arcs {
    lassign $arc input output side
    if {$output ne $name} {
      continue
    }
    # The sense follows the input transitions that reach each output transition.
    set senses {}
    set tables ""
    foreach transition {rise fall} {
      set froms {}
      foreach from {rise fall} {
        if {[dict exists $measured $key,$transition,$from,[lindex $input_slews 0],[lindex $loads 0]]} {
          lappend froms $from
        }
      }
      if {![llength $froms]} {
        utl::error FLW 1303 "$model: no $side path from $input to $name ($transition)."
      }
      lappend senses [expr {[llength $froms] == 2 ? "non" : ($transition eq [lindex $froms 0] ? "positive" : "negative")}]
      foreach quantity {delay slew} {
        set rows {}
        foreach slew $input_slews {
          set row {}
          foreach load $loads {
            if {$quantity eq "slew"} {
              lappend row [format %.5f [dict get $measured $key,$transition,slew,$slew,$load]]
              continue
            }
            set values {}
            foreach from $froms {
              if {![dict exists $measured $key,$transition,$from,$slew,$load]} {
                utl::error FLW 1304 "$model: the $side path from $input ($from) to $name ($transition) is timed at some transitions and loads only."
              }
              lappend values [dict get $measured $key,$transition,$from,$slew,$load]
            }
            lappend row [format %.5f [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]]
          }
          lappend rows "\"[join $row {, }]\""
        }
        set kind [expr {$quantity eq "delay" ? "cell_$transition" : "${transition}_transition"}]
        append tables "\n${inner}$kind\(rce_input_arc\) \{\n${inner}  index_1(\"[join [lmap value $input_slews {format %.5f $value}] {, }]\");"
        append tables "\n${inner}  index_2(\"[join [lmap value $loads {format %.5f $value}] {, }]\");"
        append tables "\n${inner}  values([join $rows {, }]);\n${inner}\}"
      }
    }
    set senses [lsort -unique $senses]
    set sense [expr {[llength $senses] == 1 ? [lindex $senses 0] : "non"}]
    append groups "\n${outer}timing() \{\n${inner}related_pin : \"$input\";\n${inner}timing_sense : ${sense}_unate;"
    append groups "\n${inner}timing_type : combinational;"
    if {$side eq "min"} {
      append groups "\n${inner}min_delay_flag : true;\n${inner}sdf_cond : \"1'b1\";"
    }
    append groups "$tables\n${outer}\}"
  }
  return $groups
}

set worst_name ""
set worst 0.0
foreach record [lreverse $clocked] {
  lassign $record start end name clock
  set late [string range $text $start $end]
  foreach side {max min} {
    set body $late
    set places [regexp -all -inline -indices $table_pattern $body]
    for {set i [expr {[llength $places] - 5}]} {$i >= 0} {incr i -5} {
      set kind [string range $body {*}[lindex $places [expr {$i + 1}]]]
      set index [lmap value [split [string range $body {*}[lindex $places [expr {$i + 3}]]] ,] {string trim $value}]
      set values [lindex $places [expr {$i + 4}]]
      set transition [lindex [split [string map {cell_ ""} $kind] _] 0]
      set quantity [expr {[string match cell_* $kind] ? "arrival" : "slew"}]
      set new [lmap load $index {dict get $measured $name,$transition,$side,$quantity,$load}]
      if {$side eq "max" && $quantity eq "arrival"} {
        foreach value [split [string range $body {*}$values] ,] value_new $new {
          set off [expr {$value_new - [string trim $value]}]
          if {abs($off) > abs($worst)} {
            set worst $off
            set worst_name $name
          }
        }
      }
      set body [string replace $body {*}$values [join [lmap value $new {format %.5f $value}] ,]]
    }
    if {$side eq "max"} {
      set late_body $body
    } else {
      regexp {\n([ \t]*)timing_type} $body -> indent
      set early_body [regsub {(timing_type\s*:\s*\w+\s*;)} $body \
        "\\1\n${indent}min_delay_flag : true;\n${indent}sdf_cond : \"1'b1\";"]
    }
  }
  regexp {^\n([ \t]*)timing\(\)} $late -> outer
  set text [string replace $text $start $end "$late_body$early_body[input_arc_groups $name $outer]"]
}
# The table template of the arcs from data inputs, beside the first template
if {[dict size $input_arcs]} {
  set first [string first "lu_table_template(" $text]
  set line_start [expr {[string last "\n" $text $first] + 1}]
  set indent [string range $text $line_start [expr {$first - 1}]]
  set template "lu_table_template(rce_input_arc) \{\n$indent  variable_1 : input_net_transition;\n"
  append template "$indent  variable_2 : total_output_net_capacitance;\n"
  append template "$indent  index_1(\"[join [lmap value $input_slews {format %.5f $value}] {, }]\");\n"
  append template "$indent  index_2(\"[join [lmap value $loads {format %.5f $value}] {, }]\");\n$indent\}\n$indent"
  set text [string range $text 0 [expr {$first - 1}]]$template[string range $text $first end]
}
# The output pins' capacitance
set zeroed 0
foreach name [dict keys $outputs] {
  set at [string first "pin(\"$name\")" $text]
  if {$at < 0} {
    set at [string first "pin($name)" $text]
  }
  if {$at < 0} {
    continue
  }
  set next [string first "\{" $text [expr {[string first "\{" $text $at] + 1}]]
  set header [string range $text $at $next]
  if {[regexp -indices {capacitance\s*:\s*[0-9.eE+-]+\s*;} $header place]} {
    set text [string replace $text [expr {$at + [lindex $place 0]}] [expr {$at + [lindex $place 1]}] \
      "capacitance : 0;"]
    incr zeroed
  }
}
foreach derate $derates {
  eval $derate
}
puts [format "Model %s: %d clocked output arcs and their early twins measured at %d loads, the writer's late\
  arcs %+.1f ps off at most (%s); capacitance 0 on %d output pins" $corner [llength $clocked] [llength $loads] \
  $worst $worst_name $zeroed]
puts [format "Model %s: %d arcs from data inputs to outputs%s" $corner [dict size $input_arcs] \
  [expr {[dict size $input_arcs] ? " ([join [lsort -unique [lmap arc [dict values $input_arcs] {lindex $arc 0}]] {, }])" : ""}]]

set text [view_with_slew_limit $text $model $limit $corner]
set stream [open $model.part w]
puts -nonewline $stream $text
close $stream
file rename -force $model.part $model
puts "Model $corner: $model from $stage"
