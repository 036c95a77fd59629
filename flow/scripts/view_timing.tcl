# Timing views of a block: input slew limit and input checks over the input transition

# Input slew limit
# write_timing_model leaves the input pins without a max_transition, so the top's repair and its sign-off
# never checked the slew at the tile's inputs: e16 reached the tile's dsp_tag[1] at 819 ps at SS, and the
# flat timing lost 80 ps there that the view's scalar setup constraint did not show. Each input is read
# by the block's own cells, so the view takes their limit: the least max_transition in the corner's
# Liberty files (the time unit of view and libraries is the same, 1 ps, which is checked).
proc view_slew_limit {corner} {
  set limit ""
  set key [string toupper $corner]_LIB_FILES
  if {![info exists ::env($key)]} {
    utl::error FLW 976 "No $key for the input slew limit of the $corner view."
  }
  foreach lib_file $::env($key) {
    set stream [open "|gzip -dcf $lib_file"]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      utl::error FLW 972 "$lib_file: time unit is not 1ps."
    }
    foreach {- value} [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text] {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    utl::error FLW 973 "No max_transition in the $corner cell libraries."
  }
  return $limit
}

# Setup and hold over the input transition
# write_timing_model gives each input one scalar setup and hold, valid only at the transition it was written
# at. Written at a sharp edge, they hid what a slow edge costs inside the block: on e21 with r13, tile 4's
# input buffer took 50 ps at the 152 ps that the top delivered, against about 22 ps in the view, so the top
# alone read +3.2 ps where the flat timing read -10.9. The view is therefore written at several input
# transitions, from a sharp edge up to the slew limit, and each input's checks become tables over the
# constrained pin's transition, which the top's timing interpolates at the slew it delivers. The check
# bends with the transition, so a straight line between points lies on the optimistic side: on full5's tile
# at SS, a line from 10 to 80 ps read dsp_data[51]'s setup 1.8 ps short at 40 ps. The points therefore
# double from 10 ps up to the limit's sixteenth and on to the limit. The text of the view is returned.
proc view_slews {limit} {
  return [list 10 [expr {$limit / 16.0}] [expr {$limit / 8.0}] [expr {$limit / 4.0}] [expr {$limit / 2.0}] $limit]
}

# Every data input at one transition
proc view_input_transition {slew} {
  set_input_transition $slew [all_inputs -no_clocks]
}

# The delay tables of the writer's clocked output arcs, which timing_model.tcl measures again
set view_arc_table_pattern {(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}}

proc view_with_slew_tables {view library limit label} {
  set slews [view_slews $limit]
  set constraint_pattern {(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([^"]*)"\);\s*\}}
  set texts {}
  foreach slew $slews {
    view_input_transition $slew
    set written $view.[llength $texts]
    write_timing_model -library_name $library $written
    set stream [open $written]
    lappend texts [read $stream]
    close $stream
    file delete $written
  }
  # The writes must differ in the checks' values alone, and in the values of the clocked output arcs,
  # which timing_model.tcl measures again: the transition at an input also reaches those arcs where its
  # slew merges with theirs, at a synchronizer's clear or test bypass (core_rsp3_valid by 0.06 ps on full12
  # at SS).
  set masked {}
  foreach text $texts {
    set text [regsub -all $constraint_pattern $text {\1_constraint(scalar)}]
    lappend masked [regsub -all $::view_arc_table_pattern $text {\1(\2) { index_1("\3"); }}]
  }
  foreach other [lrange $masked 1 end] {
    if {$other ne [lindex $masked 0]} {
      utl::error FLW 1240 "$view: the views written at input transitions $slews differ beyond the values of their checks and output arcs."
    }
  }
  set tables [lmap text $texts {regexp -all -inline $constraint_pattern $text}]
  set text [lindex $texts 0]
  set places [regexp -all -inline -indices $constraint_pattern $text]
  set checks [expr {[llength $places] / 3}]
  if {$checks == 0} {
    utl::error FLW 1241 "$view: no scalar setup or hold check on an input."
  }
  # A driving cell on the inputs overrides set_input_transition, and every table would then be flat.
  set flat 0
  for {set i 0} {$i < $checks} {incr i} {
    set values [lmap table $tables {lindex $table [expr {3 * $i + 2}]}]
    if {[llength [lsort -unique $values]] == 1} {
      incr flat
    }
  }
  if {$flat == $checks} {
    utl::error FLW 1243 "$view: no input check changes with the input transition; is a driving cell set on the inputs?"
  }
  for {set i [expr {$checks - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $places [expr {3 * $i}]] from to
    set values {}
    foreach table $tables {
      lappend values [lindex $table [expr {3 * $i + 2}]]
    }
    set kind [lindex [lindex $tables 0] [expr {3 * $i + 1}]]
    set text [string replace $text $from $to "${kind}_constraint(rce_input_slew) \{ values(\"[join $values {, }]\"); \}"]
  }
  set first [string first "lu_table_template(" $text]
  if {$first < 0} {
    utl::error FLW 1242 "$view: no table template to place the input slew template beside."
  }
  set line_start [expr {[string last "\n" $text $first] + 1}]
  set indent [string range $text $line_start [expr {$first - 1}]]
  set index [join [lmap slew $slews {format %.5f $slew}] {, }]
  set template "lu_table_template(rce_input_slew) \{\n$indent  variable_1 : constrained_pin_transition;\n"
  append template "$indent  index_1(\"$index\");\n$indent\}\n$indent"
  set text [string range $text 0 [expr {$first - 1}]]$template[string range $text $first end]
  puts "View $label: $checks input checks as tables over input transitions $slews ps, $flat of them flat"
  return $text
}

# Each pin and bus group's own attributes run up to its first nested group. Every input direction of the
# view must lie in such a header, so a layout of the view that the scan does not expect stops the step.
proc input_headers {text} {
  set pins {}
  set buses 0
  foreach {whole indent kind} [regexp -all -inline -indices {\n([ \t]*)(pin|bus)\s*\([^)]*\)\s*\{} $text] {
    set open [lindex $whole 1]
    set next_open [string first "\{" $text [expr {$open + 1}]]
    set next_close [string first "\}" $text [expr {$open + 1}]]
    set end [expr {$next_open < 0 ? $next_close : min($next_open, $next_close)}]
    set header [string range $text $open $end]
    if {![regexp -indices {\n\s*direction\s*:\s*input\s*;[^\n]*\n} $header line]} {
      continue
    }
    if {[string range $text {*}$kind] eq "bus"} {
      incr buses
      continue
    }
    lappend pins [list [expr {$open + [lindex $line 1]}] [string range $text {*}$indent] \
      [regexp {max_transition\s*:} $header]]
  }
  return [list $pins $buses]
}

# The slew limit on every input pin of the view's text, which is returned
proc view_with_slew_limit {text view limit label} {
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 974 "$view: time unit is not 1ps."
  }
  set all_inputs [regexp -all {direction\s*:\s*input\s*;} $text]
  lassign [input_headers $text] pins buses
  if {[llength $pins] == 0 || [llength $pins] + $buses != $all_inputs} {
    utl::error FLW 975 "$view: [llength $pins] input pins and $buses input buses found for $all_inputs input directions."
  }
  foreach pin [lsort -integer -decreasing -index 0 $pins] {
    lassign $pin at indent
    set text [string replace $text $at $at "\n$indent  max_transition : $limit;\n"]
  }
  lassign [input_headers $text] pins buses
  set inputs [llength [lsearch -all -index 2 $pins 1]]
  if {$inputs != [llength $pins]} {
    utl::error FLW 971 "$view: $inputs of [llength $pins] input pins carry the slew limit."
  }
  puts "View $label: max_transition $limit ps on $inputs input pins"
  return $text
}
