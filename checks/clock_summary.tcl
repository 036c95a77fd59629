# Table of the clock sessions of both levels, and the verdict

set folder [lindex $argv 0]
set levels [lrange $argv 1 end]
set failures {}
if {![llength $levels]} {
  lappend failures "no level to report"
}

proc load {path} {
  set result {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
      dict set result {*}$line
    }
  }
  close $stream
  return $result
}

set sessions {}
foreach level $levels {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set path $folder/$level-$mode-$corner.result
      if {![file exists $path]} {
        lappend failures "$level $mode $corner: no result"
        continue
      }
      set result [load $path]
      if {[dict exists $result missing]} {
        lappend failures "$level $mode $corner: missing [join [dict get $result missing] {, }]"
        continue
      }
      if {[dict get $result unannotated] > 0} {
        lappend failures "$level $mode $corner: [dict get $result unannotated] loaded nets without parasitics"
      }
      if {[dict get $result unclocked] > 0} {
        lappend failures "$level $mode $corner: [dict get $result unclocked] registers without a rising clock edge\
          ([join [dict get $result unclocked_names] {, }])"
      }
      dict set sessions $level $mode $corner $result
    }
  }
}

# Latency and skew
proc skew {result clock check} {
  if {[dict exists $result skew $clock $check]} {
    return [dict get $result skew $clock $check]
  }
  return "-"
}
puts "Clock latency at the register clock pins (ps), midway between early and late, and the timer's skew"
puts [format "%-6s %-5s %-4s %-8s %6s %8s %8s %8s %7s %7s %7s" level mode corner clock registers min mean max spread \
  "setup" "hold"]
set seconds 0
dict for {level modes} $sessions {
  dict for {mode corners} $modes {
    dict for {corner result} $corners {
      incr seconds [dict get $result seconds]
      dict for {clock figures} [dict get $result latency] {
        puts [format "%-6s %-5s %-4s %-8s %6d %8s %8s %8s %7s %7s %7s" $level $mode $corner $clock \
          [dict get $figures registers] [dict get $figures min] [dict get $figures mean] [dict get $figures max] \
          [dict get $figures spread] [skew $result $clock setup] [skew $result $clock hold]]
      }
    }
  }
}

# Port registers
puts ""
puts "Registers on port paths against the mean arrival (ps); the limit is the smaller of 5% of the period and 30 ps"
puts [format "%-6s %-5s %-4s %-8s %6s %7s %7s %5s  %s" level mode corner clock registers worst limit over register]
dict for {level modes} $sessions {
  dict for {mode corners} $modes {
    dict for {corner result} $corners {
      if {![dict exists $result port_skew]} {
        lappend failures "$level $mode $corner: no port registers found"
        continue
      }
      dict for {clock figures} [dict get $result port_skew] {
        puts [format "%-6s %-5s %-4s %-8s %6d %7s %7s %5d  %s" $level $mode $corner $clock \
          [dict get $figures registers] [dict get $figures worst] [dict get $figures limit] [dict get $figures over] \
          [dict get $figures register]]
        if {[dict get $figures over] > 0} {
          lappend failures "$level $mode $corner: [dict get $figures over] $clock port registers beyond\
            [dict get $figures limit] ps of the mean"
        }
      }
    }
  }
}

# Tile copies at the top, with the tile's own mean latency added behind each clock pin
if {"engine" in $levels} {
  puts ""
  puts "Tile clock pins at the top (ps): arrival at the pin, and pin plus the tile's own mean register latency"
  puts "against the top's mean"
}
dict for {mode corners} [expr {[dict exists $sessions engine] ? [dict get $sessions engine] : {}}] {
  dict for {corner result} $corners {
    if {![dict exists $result copy_clock_pins]} {
      continue
    }
    set top_mean [dict get $result latency core_clk mean]
    set inside ""
    if {[dict exists $sessions tile $mode $corner latency core_clk mean]} {
      set inside [dict get $sessions tile $mode $corner latency core_clk mean]
    }
    set cells {}
    foreach {pin arrival} [dict get $result copy_clock_pins] {
      regexp {g_tile\[(\d+)\]} $pin -> copy
      if {$inside ne ""} {
        lappend cells [format "%s: %s (%+.1f)" $copy $arrival [expr {$arrival + $inside - $top_mean}]]
      } else {
        lappend cells "$copy: $arrival"
      }
    }
    puts [format "%-5s %-4s %s" $mode $corner [join $cells ", "]]
  }
}

# Clock-tree slew
puts ""
puts "Largest clock slew by pin class (ps)"
set limits_seen 0
dict for {level modes} $sessions {
  dict for {mode corners} $modes {
    dict for {corner result} $corners {
      set cells {}
      foreach class {tree gate register tile_pin} {
        if {[dict exists $result slew $class]} {
          lassign [dict get $result slew $class] count slew pin
          lappend cells "$class $slew ($count pins)"
        }
      }
      puts [format "%-6s %-5s %-4s %s" $level $mode $corner [join $cells ", "]]
      if {[llength [dict get $result clock_slew_limits]]} {
        set limits_seen 1
      }
      if {[dict get $result slew_failures] > 0} {
        lappend failures "$level $mode $corner: [dict get $result slew_failures] clock pins over the SDC's\
          limit, first [lindex [dict get $result slew_over] 0]"
      }
    }
  }
}
if {!$limits_seen} {
  puts "The SDCs set no set_max_transition on clock paths, so the clock slew is reported only."
}

puts ""
puts "sessions: [expr {$seconds / 60}] min [expr {$seconds % 60}] s in all"
if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "FAIL clock-report: [llength $failures] findings"
  exit 1
}
puts "PASS clock-report ([join $levels {, }]): port registers within their limit, clock slew within the SDC's\
  limit where one is set"
