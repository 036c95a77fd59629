# Port slack of the engine in the functional mode at one corner, by its Liberty model or flat

source [file join [file dirname [info script]] timing_common.tcl]

set started [clock seconds]
set scope $::env(RCE_SCOPE)
set corner $::env(RCE_CORNER)
set result [dict create scope $scope corner $corner]

proc stop {message} {
  global result scope corner
  dict set result error $message
  write_result $::env(RCE_RESULT) $result
  puts "FAIL $scope $corner: $message"
  exit 1
}

# Cell-level pins and buses of a Liberty model, as {name direction range}, in the order of the file
proc model_ports {text cell} {
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} {
    set start [string first "cell ($cell)" $text]
  }
  if {$start < 0} {
    stop "no cell $cell in the model"
  }
  set widths {}
  foreach {- name body} [regexp -all -inline {\n\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text] {
    if {![regexp {bit_from\s*:\s*(\d+)} $body -> from] || ![regexp {bit_to\s*:\s*(\d+)} $body -> to]} {
      stop "bus type $name has no bit range"
    }
    dict set widths $name [list $from $to]
  }
  set ports {}
  foreach {whole kind name} [regexp -all -inline -indices {\n[ \t]*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} \
    [string range $text $start end]] {
    set kind [string range $text {*}[lmap at $kind {expr {$at + $start}}]]
    set name [string range $text {*}[lmap at $name {expr {$at + $start}}]]
    if {$kind eq "pin" && [string match {*\[*} $name]} {
      continue
    }
    if {![regexp {^[A-Za-z_]\w*$} $name]} {
      stop "model port $name is no plain identifier"
    }
    set open [expr {[lindex $whole 1] + $start}]
    set end [string first "\{" $text [expr {$open + 1}]]
    set header [string range $text $open $end]
    if {![regexp {direction\s*:\s*(input|output)\s*;} $header -> direction]} {
      stop "model port $name has no direction ahead of its first group"
    }
    set range {}
    if {$kind eq "bus"} {
      if {![regexp {bus_type\s*:\s*"?(\w+)"?\s*;} $header -> type] || ![dict exists $widths $type]} {
        stop "model bus $name has no known bus type"
      }
      set range [dict get $widths $type]
    }
    lappend ports [list $name $direction $range]
  }
  return $ports
}

# Wrapper that places the model as the only instance of a top with the engine's ports
proc write_wrapper {path cell ports} {
  set names [lmap port $ports {lindex $port 0}]
  set lines [list "module ${cell}_top ([join $names {, }]);"]
  foreach port $ports {
    lassign $port name direction range
    if {[llength $range]} {
      lappend lines "  $direction \[[lindex $range 0]:[lindex $range 1]\] $name;"
    } else {
      lappend lines "  $direction $name;"
    }
  }
  lappend lines "  $cell u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);" endmodule
  set stream [open $path w]
  puts $stream [join $lines "\n"]
  close $stream
}

# Design
set process [dict get {slow SS fast FF} $corner]
switch -- $scope {
  model {
    set model $::env(RCE_MODEL)
    set missing [need_files $model]
    if {[llength $missing]} {
      stop "missing [join $missing {, }]"
    }
    dict set result model $model
    set stream [open $model]
    set text [read $stream]
    close $stream

    # Nothing in the model tells its corner but its library's name and the operating point.
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library]} {
      stop "no library group in $model"
    }
    dict set result library $library
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    dict set result voltage [expr {[info exists voltage] ? $voltage : "-"}]

    # The port drivers of the SDC are LVT buffers.
    foreach file [glob $::env(RCE_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_2*] {
      read_liberty $file
    }
    read_liberty $model
    set ports [model_ports $text rce_engine]
    set wrapper [file rootname $::env(RCE_RESULT)].v
    write_wrapper $wrapper rce_engine $ports
    read_verilog $wrapper
    link_design rce_engine_top
  }
  flat {
    set netlists [list $::env(RCE_ENGINE_NETLIST) $::env(RCE_TILE_NETLIST)]
    set spefs [list $::env(RCE_ENGINE_SPEF) $::env(RCE_TILE_SPEF)]
    set missing [need_files {*}$netlists {*}$spefs]
    if {[llength $missing]} {
      stop "missing [join $missing {, }]"
    }
    read_corner_liberty $corner func $netlists
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design rce_engine

    # The tile is one layout, so its SPEF is read once for every copy, under that copy's path.
    read_spef [lindex $spefs 0]
    set copies 0
    foreach copy [get_cells -filter "ref_name == rce_tile" *] {
      if {[get_property $copy is_hierarchical]} {
        read_spef -path [escaped [get_full_name $copy]] [lindex $spefs 1]
        incr copies
      }
    }
    dict set result copies $copies
    dict set result spef [list [file normalize [lindex $spefs 0]] [file mtime [lindex $spefs 0]]]
    set unannotated [unannotated_drivers]
    dict set result unannotated [llength $unannotated]
    dict set result unannotated_names [lrange $unannotated 0 4]
  }
  default {
    stop "unknown scope $scope"
  }
}
puts "linked: [expr {[clock seconds] - $started}] s"

# Slack at every data port, worst of rise and fall; "none" where no path is constrained. A port that
# nothing inside reads or drives (ahb_htrans[0]) counts as unconstrained, since OpenSTA gives an
# unloaded input its own delay as slack.
proc port_figures {clocks} {
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} {
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      dict set figures $name {none none}
      continue
    }
    set values {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend values [expr {[finite $slack] ? [format %.2f $slack] : "none"}]
    }
    dict set figures $name $values
  }
  return $figures
}

# Constraints
# The model has no registers to take a mean clock arrival from, so both sessions read the functional SDC
# as it stands before the clock tree: every budget counts from the clock edge at the engine's pin, and
# the tree inside is timed as built. The judged figures are taken as the model was written, without the
# clocks' and inputs' drivers and with one transition at every data input, midway between two points of
# the model's tables. The figures with the SDC's drivers follow, for the record: the model can show an
# input's net only as one capacitance at its pin.
set sdc $::env(RCE_ENGINE_SDC)
if {[llength [need_files $sdc]]} {
  stop "missing $sdc"
}
set ::writing_views 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_input_transition $::env(RCE_INPUT_SLEW) [all_inputs -no_clocks]
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set figures [port_figures $clocks]
puts "ideal inputs: [expr {[clock seconds] - $started}] s"

# The clocks go back to ideal first, or the port budgets would take the mean arrival of the registers.
unset ::writing_views
unset_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]
set driven [port_figures $clocks]

set constrained 0
dict for {name values} $figures {
  incr constrained [llength [lsearch -all -not $values none]]
}
dict set result input_slew $::env(RCE_INPUT_SLEW)
dict set result ports [dict size $figures]
dict set result constrained $constrained
dict set result figures $figures
dict set result driven $driven
dict set result seconds [expr {[clock seconds] - $started}]
write_result $::env(RCE_RESULT) $result
puts [format "%s %s: %d ports, %d figures, %d s" $scope $corner [dict size $figures] $constrained \
  [dict get $result seconds]]
