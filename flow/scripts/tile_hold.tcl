# Second hold repair after global routing, then setup again
# The flow's repair stops with a few scan inputs still inside the margin (RSZ-0064), where a chain runs
# from a free register into a gate moved later by the useful skew. Another round finishes them.
global_route -start_incremental
estimate_parasitics -global_routing
# Hold buffers keep the stage's setup margin. At zero, r09's round put 30.6 ps on req_bank_valid[3] ahead
# of the input buffer, which also feeds the bank 3 gate's enable, and that enable missed setup by 10.7 ps
# routed.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# The hold repair evidently checks the setup margin before it inserts a buffer, not after, and the setup
# repair of the flow runs before it. The last buffer on a shared input path can take setup well below the
# margin (48 ps of hold6186 on req_bank_valid[1] left take_count[4] at -4.4 ps), so setup is repaired
# once more without removing buffers, and hold after it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_last_gasp -verbose

# Slew and capacitance with a reserve for the routed wires
# The flow's repair above worked to the full limits, and the setup repair after it resizes and clones
# gates on the nets that it left. On trial t04 the global-route estimate put 65 pins above 80% of the
# 320 ps slew limit, most on the waiter store's select nets of 44 loads from one BUFx6f, and once routed
# one of them read 30.1 fF of wire against 26.7 fF estimated and 329.5 ps at its far loads at SS. The
# repair is run once more with RCE_GRT_SLEW_RESERVE_PCT of both limits kept in reserve, ahead of the hold
# repairs, which then see the new buffers.
# The clock gates are dont_touch since the tree was built (post_cts.tcl), and the repair stops when it
# would buffer in front of a gate's enable or test enable (ODB-1211, RSZ-3006), as on the scan enable net
# of the waiter store's free-list gates. They are open to this repair alone. The dont-use list keeps their masters, and their
# outputs are clock nets, which the repair leaves alone.
set clock_gates [get_cells -hierarchical * -filter "ref_name=~ICG*"]
unset_dont_touch $clock_gates
repair_design -slew_margin $::env(RCE_GRT_SLEW_RESERVE_PCT) -cap_margin $::env(RCE_GRT_SLEW_RESERVE_PCT) \
  -verbose
set_dont_touch $clock_gates
utl::info FLW 1302 [format "Slew violations at %d%% reserve after the repair: %d" \
  $::env(RCE_GRT_SLEW_RESERVE_PCT) [sta::max_slew_violation_count]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Scan inputs that the repair leaves inside the margin
# On full13 the repair inserted nothing at two scan inputs fed straight from the previous flop of the
# chain, whose capture clock runs 46 ps later on another gated branch (-12.7 ps at FF here), and the
# routed tile missed hold there by 0.54 ps at sign-off after the threshold-voltage ECO. A buffer at each
# such scan input gives it a net of its own, with no functional load, and the repair is run once more.
# insert_buffer legalizes each new buffer, and crashed in the detailed placer before it had been run in
# the session.
detailed_placement
set isolated 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$::env(HOLD_SLACK_MARGIN) - 0.5}]] {
  set pin [get_property $path endpoint]
  if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin ne "SI"} {
    continue
  }
  set name [get_full_name $pin]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name scan_hold_buf -net_name scan_hold_net
  incr isolated
  utl::info FLW 1300 [format "Scan input %s at %.1f ps hold: buffered" $name [get_property $path slack]]
}
# The new nets are routed by the incremental global route: estimate_parasitics -placement here read the
# whole tile from placement and the repair then put 1,568 buffers onto 1,022 endpoints in a trial.
if {$isolated} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
utl::info FLW 1301 "Scan inputs buffered for hold: $isolated"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
