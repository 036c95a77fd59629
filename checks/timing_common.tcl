# Netlists, Liberty, parasitics and constraints of one mode and corner, shared by the timing reports

proc need_files {args} {
  set missing {}
  foreach path $args {
    if {$path eq "" || ![file readable $path]} {
      lappend missing $path
    }
  }
  return $missing
}

# The corner's NLDM files of every flavour that the netlists use
proc read_corner_liberty {corner mode netlists} {
  set flavours {}
  foreach netlist $netlists {
    set stream [open $netlist]
    foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(L|SL|R|SRAM)\M} [read $stream]] {
      dict set flavours $flavour 1
    }
    close $stream
  }
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour [lsort [dict keys $flavours]] {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $::env(RCE_PLATFORM)/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${process}_nldm_2*] {
        if {$family eq "SEQ" && $mode eq "shift"} {
          set file [open_clock_gates $file]
        }
        read_liberty $file
      }
    }
  }
  return [lsort [dict keys $flavours]]
}

# Run-time copy of a SEQ file whose clock gates pass both clock edges while the test enable is held
# The kit's ICG cells carry two falling-edge arcs from CLK to GCLK with when-conditions beside the plain arc.
# With scan_en held at 1 in shift, OpenSTA takes only the conditional arcs and passes no rising edge, which
# leaves every gated register unclocked. The copy drops the conditional arcs and keeps the plain one.
proc open_clock_gates {file} {
  set copy [file join $::env(RCE_LIBERTY_DIR) [file rootname [file tail $file]]_shift.lib]
  if {[file exists $copy]} {
    return $copy
  }
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set cell ""
  set group {}
  set depth 0
  set dropped 0
  foreach line $lines {
    if {$group eq ""} {
      regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell
      if {![string match ICG* $cell] || ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        lappend kept $line
        continue
      }
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set text [join $group "\n"]
      if {[regexp {\mwhen\s*:} $text] && [regexp {timing_type\s*:\s*combinational} $text]} {
        incr dropped
      } else {
        lappend kept {*}$group
      }
      set group {}
    }
  }
  if {$dropped == 0} {
    error "no conditional clock-gate arcs found in $file"
  }
  file mkdir $::env(RCE_LIBERTY_DIR)
  set stream [open $copy.part w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  file rename -force $copy.part $copy
  puts "$copy: $dropped conditional clock-gate arcs dropped"
  return $copy
}

# Mode file as sign-off reads it: SIGNOFF_MODE set, and the tree taken as built so that the port budgets count
# from the mean arrival
proc read_mode_sdc {mode sdc} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Loaded nets whose driver has no parasitics
proc unannotated_drivers {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set found {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend found $name
    }
  }
  return $found
}

# Result file of one session, read back by the summary
proc write_result {path result} {
  file mkdir [file dirname $path]
  set stream [open $path w]
  dict for {key value} $result {
    puts $stream [list $key $value]
  }
  close $stream
}
