# Second slew repair after global routing, with a wider reserve (POST_GLOBAL_ROUTE_TCL)
# e16's routed slew misses at sign-off all lay on one net of the west reset copy's tree, a BUFx24 that
# drives 70 loads (the request crossbar's reset gating and cloned gates): 368 ps at SS against the 320 ps
# limit. The flow's slew repair comes before its setup repair, whose gate cloning hung the clones' inputs
# on that net afterwards: e16's final global route already read 327 ps there, and 571 ps at tile 0's
# dsp_tag[1], whose limit the tile views did not carry then. This pass repairs slew and capacitance once
# more on the estimate after the setup repair, with RCE_GRT_SLEW_RESERVE_PCT of the limits in reserve,
# places the new buffers and routes the changed nets globally; the guides of the other nets stay.
set reserve $::env(RCE_GRT_SLEW_RESERVE_PCT)
estimate_parasitics -global_routing
set before [sta::max_slew_violation_count]
global_route -start_incremental
repair_design -slew_margin $reserve -cap_margin $reserve -verbose

# Slew left at the tiles' inputs
# The repair leaves a long net from a strong driver alone once the driver is at its largest size: e20's
# BUFx24 in the spine's middle reached tiles 0 and 4's dsp_tag[0], 128 um to the west, at 370 ps (limit
# 320 ps) once routed. Block inputs above RCE_GRT_BLOCK_SLEW_PS get a buffer halfway between the driver
# and their centre.
set far_loads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [get_property $pin slew_max] > $::env(RCE_GRT_BLOCK_SLEW_PS)} {
      dict lappend far_loads [[$iterm getNet] getName] $iterm
    }
  }
}
set split 0
dict for {net_name iterms} $far_loads {
  set net [[ord::get_db_block] findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $iterms]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $iterms]) / 2}]
  set pins [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell $::env(RCE_GRT_SLEW_BUFFER) -net [sta::find_net $net_name] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_split_$split -net_name slew_split_net_$split
  incr split
}
utl::info FLW 958 "Slew misses left at hardened-block inputs: [dict size $far_loads] nets split by a buffer"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 982 "Slew repair with $reserve% in reserve: slew misses at the limit $before before, [sta::max_slew_violation_count] after"
