# Scan chains of a netlist, traced from each scan_in to its scan_out
# openroad -no_init -exit checks/scan_trace.tcl with RCE_LEFS, RCE_NETLISTS, RCE_TOP and RCE_CHAINS_FILE

# Cells are read from their LEF alone, without timing
suppress_message ORD 2011
foreach lef $::env(RCE_LEFS) {
  read_lef $lef
}
foreach netlist $::env(RCE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(RCE_TOP)
set block [ord::get_db_block]

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

# Loads of a chain net that continue the chain: scan inputs and scan_out ports, reached through
# buffers and inverters. Returns {kind object inverters} items.
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverters
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[is_scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverters]
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV|DLL)} $name -> kind]} {
        set output_net "NULL"
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set output_net [$term getNet]
          }
        }
        if {$output_net ne "NULL"} {
          set step [expr {[string match *INV $kind] ? 1 : 0}]
          lappend pending [list $output_net [expr {$inverters + $step}]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}

# Input port that drives a net through buffers alone, or an empty string
proc source_port {net} {
  global source_of
  set key [$net getId]
  if {[info exists source_of($key)]} {
    return $source_of($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set port [source_port [[$inst findITerm A] getNet]]
    }
  }
  set source_of($key) $port
  return $port
}

# SE of every scan flop and clock gate
set stray_enables 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master] || [string match ICG* [$master getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
      puts "SE of [$inst getName] is not driven from scan_en"
      incr stray_enables
    }
  }
}

# Chains in port order. The shift bench reads one line a chain: index, scan flops, output polarity and
# whether the trace reached the chain's own scan_out.
set chains_file [open $::env(RCE_CHAINS_FILE) w]
set on_chain [dict create]
set errors 0
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set inverters 0
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "ends on an unconnected pin after $length flops"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set fault "net [$net getName] after $length flops continues to [llength $loads] scan inputs or ports"
      break
    }
    lassign [lindex $loads 0] kind object steps
    incr inverters $steps
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set fault "reaches [$object getName] after $length flops"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set fault "loops back to [$object getName] after $length flops"
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    incr inverters
    set net [[$object findITerm QN] getNet]
  }
  if {$fault ne ""} {
    puts "chain $chain: BROKEN, $fault"
    incr errors
  } else {
    puts [format "chain %2d: %5d scan flops, %5d inversions" $chain $length $inverters]
  }
  puts $chains_file "$chain $length [expr {$inverters % 2}] [expr {$fault eq "" ? "traced" : "broken"}]"
  incr chain
}
close $chains_file

set off_chain [expr {$scan_flops - [dict size $on_chain]}]
puts "$chain chains, [dict size $on_chain] of $scan_flops scan flops on them"
if {$chain == 0} {
  puts "no scan_in ports"
  incr errors
}
if {$stray_enables > 0} {
  puts "$stray_enables scan flops or clock gates have SE driven other than from scan_en"
  incr errors
}
if {$off_chain > 0} {
  puts "$off_chain scan flops are on no chain"
  incr errors
}
if {$errors > 0} {
  puts "scan trace: $errors faults"
  exit 1
}
puts "scan trace: clean"
