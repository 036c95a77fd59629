# Queries shared by the engine's clock tree scripts

# Clock insertion of a hardened block's clock pin from its timing view at one corner, in ps: the
# shortest and longest rise latency to its registers (min_clock_tree_path, max_clock_tree_path).
proc view_clock_insertion {master pin corner} {
  if {[info exists ::view_insertion($master,$pin,$corner)]} {
    return $::view_insertion($master,$pin,$corner)
  }
  set variable [string toupper $corner]_LIB_FILES
  foreach file $::env($variable) {
    if {[string match *.gz $file]} {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp "cell *\\(\"?$master\"?\\) *\\\{" $text]} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      set start [string first "pin($pin)" $text]
    }
    set block [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
    set insertion {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type *: *$type;\\s*cell_rise\\(scalar\\) *\\\{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
              $block -> value]} {
        utl::error FLW 990 "$master/$pin has no $type in $file."
      }
      lappend insertion $value
    }
    set ::view_insertion($master,$pin,$corner) $insertion
    return $insertion
  }
  utl::error FLW 991 "No Liberty file of corner $corner describes $master."
}

# Early and late arrival of the rising clock edge at a pin at one corner, in ps, once timing is updated
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {![llength $times]} {
      return {}
    }
    lappend arrival [tcl::mathfunc::$side {*}$times]
  }
  return $arrival
}

# Clock pins of the standard-cell registers that a clock reaches, hardened blocks left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Corners of the session, by the names that the flow gives them
proc session_corners {} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    return $::env(CORNERS)
  }
  return [list [get_name [sta::cmd_corner]]]
}
