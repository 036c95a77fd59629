# Ports, registers, cells and hardened blocks of one level, for the activity's name matching

source [file join [file dirname [info script]] ir_corner.tcl]

set out [open $::env(IR_CELLS) w]

foreach port [get_ports *] {
  puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}

# Registers, with the output pins that carry the stored bit
set registers {}
foreach inst [all_registers -cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} {
    continue
  }
  set db_name [$db_inst getName]
  dict set registers $db_name 1
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set function [[$pin liberty_port] function]
    set inverted [expr {[string match *IQN* $function] || [string match !* $function]}]
    puts $out "register\t$db_name\t[get_property $pin lib_pin_name]\t$inverted"
  }
}

# Hardened blocks, and the cells that their outputs drive
# The power tool takes no activity on a block's outputs, so each output's activity is given to the cells
# that it drives.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  puts $out "macro\t[$inst getName]\t[$master getName]"
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        puts $out "load\t[[$load getInst] getName]\t[[$load getMTerm] getName]\t[$inst getName]\t[[$term getMTerm] getName]"
      }
    }
  }
}

# Other leaf cells, of which the RTL instantiates a few (the clock gates)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $registers [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      puts $out "cell\t[$inst getName]\t[[$term getMTerm] getName]"
    }
  }
}

close $out
