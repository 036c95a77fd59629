# Repair on the routed database (ECO), ahead of the fill cells
# The repair after global routing works on estimated wires. Once routed, some nets come out longer or on
# thinner layers than the estimate, which leaves setup and slew misses that only the extracted wires show.
# This stage extracts the routed database, repairs slew, capacitance, setup and hold on it, places only the
# new and resized cells, routes the changed nets globally, and routes every signal net again in detail
# from the guides. It runs in the fill stage (PRE_FILLCELL_TCL), so that it can be repeated without the
# first detailed route. Neither level's flow sets it yet: since every net is routed again, the setup that it
# repairs comes out different once more (e14, runs/e14-e15-engine-route-eco.rst).
#
# RCE_ECO_SETUP_MARGIN_PS and RCE_ECO_HOLD_MARGIN_PS: margins of the repair
# Figures before and after, with the worst path of each: REPORTS_DIR/5_3_eco.rpt
# RCE_ECO_PRE_ROUTE_TCL, RCE_ECO_POST_ROUTE_TCL (optional): sourced ahead of the incremental global route
# (the tile's layer capacities and its keep-outs at the die edge) and after the detailed route
source $::env(SCRIPTS_DIR)/util.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The fill stage does not set them: without, the repair took HB1xp67 delay cells as wire buffers on e14.
set_dont_use $::env(DONT_USE_CELLS)
set report [open $::env(REPORTS_DIR)/5_3_eco.rpt w]

proc eco_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  if {[info exists ::eco_corner_defined] == 0} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # Each corner reads the extraction on its own; read once, the fast corner keeps the slow corner's wires.
  foreach corner [sta::get_scenes] {
    read_spef -corner $corner $spef
  }
}

proc eco_figures {stream label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set endpoints [sta::endpoint_violation_count max]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set line [format "%-7s setup worst %8.1f ps at %5d endpoints, tns %10.1f ps; hold worst %7.1f ps; slew %4d pins, cap %4d pins" \
    $label $setup $endpoints $tns $hold $slew $cap]
  puts $stream $line
  utl::info FLW 996 $line
}

remove_fillers
if {[env_var_exists_and_non_empty RCE_ECO_PRE_ROUTE_TCL]} {
  source $::env(RCE_ECO_PRE_ROUTE_TCL)
}

# Extraction of the routed database
eco_extract 5_2_eco_before
eco_figures $report before
puts $report ""
puts $report "Worst setup path before the repair:"
close $report
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} >> $::env(REPORTS_DIR)/5_3_eco.rpt
set report [open $::env(REPORTS_DIR)/5_3_eco.rpt a]

# Each instance's master and location, and each net's pins, before the repair, to find what it changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# From here on the incremental global route follows every net that the repair changes.
global_route -start_incremental
repair_design -verbose

# A pin swap keeps the cell and its place, and a buffer removal merges two nets: the search below for
# changed cells would miss both, so neither is used. Rebuffering builds its trees from global routes, which
# on a routed database do not reach every pin, kept or rerouted (RSZ-0074 on the tile), so the setup repair
# sizes, swaps threshold voltage and clones gates only.
repair_timing -setup -setup_margin $::env(RCE_ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_pin_swap \
  -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(RCE_ECO_HOLD_MARGIN_PS) -setup_margin $::env(RCE_ECO_SETUP_MARGIN_PS) \
  -verbose

# Only new and resized cells move
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
      && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
    incr moved
  }
}
check_placement -verbose

# The nets on a changed cell and those whose pins changed (a cloned gate's first net loses loads to the
# clone), for the count
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets $name]
      && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set nets $name $net
  }
}
# The detailed router of this OpenROAD routes every net again from its guide, whatever wires it finds:
# kept wires then collide with the new ones (e14: 1.8 million markers at 60% of the first pass). So every
# signal net loses its wires, and the guides of the nets that the repair left alone stay as they were.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set line "Cells new or resized: [llength $changed] (moved otherwise: $moved), nets changed: [dict size $nets], nets routed again: $unrouted"
puts $report $line
utl::info FLW 997 $line
flush $report

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args
if {[env_var_exists_and_non_empty RCE_ECO_POST_ROUTE_TCL]} {
  source $::env(RCE_ECO_POST_ROUTE_TCL)
}

# Extraction after the repair
eco_extract 5_2_eco_after
puts $report ""
eco_figures $report after
puts $report ""
puts $report "Worst setup path after the repair:"
close $report
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} >> $::env(REPORTS_DIR)/5_3_eco.rpt
