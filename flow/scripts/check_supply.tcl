# Supply connection check
# Cells added since the grid was built (port buffers, repair) get their supplies first, so that what is
# still open here is a real fault. The grid check leaves out cells that are not yet legal in a row
# (-floorplanning), since their pins are joined by net here.
global_connect

set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set grid_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![check_power_grid -net [$net getName] -floorplanning -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt]} {
    lappend grid_faults [$net getName]
  }
}

puts "Supply check: [llength $open_pins] unconnected supply pins, grid faults on [llength $grid_faults] nets"
if {[llength $open_pins] > 0 || [llength $grid_faults] > 0} {
  foreach pin [lrange $open_pins 0 19] {
    puts "  unconnected: $pin"
  }
  utl::error FLW 910 "Unconnected supply: [llength $open_pins] pins, grid faults on {$grid_faults}."
}
