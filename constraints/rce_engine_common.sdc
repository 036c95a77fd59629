# Massasauga-RCE engine, constraints of both modes (ps, fF)

# Clock uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port groups
set core_inputs [get_ports -filter "direction == input" {core_req* core_rsp*}]
set core_outputs [get_ports -filter "direction == output" {core_req* core_rsp*}]
set router_inputs [get_ports -filter "direction == input" rtr_*]
set router_outputs [get_ports -filter "direction == output" rtr_*]
set fabric_inputs [get_ports -filter "direction == input" ahb_*]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]

# Drivers
# Timing models are written without the clocks' driver, which write_timing_model would add to every arc,
# and without the inputs' drivers: the session that writes a model sets each input transition itself.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk fab_clk}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $router_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $fabric_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_rst_n fab_rst_n scan_en test_mode scan_in*}]
}

# Loads
set_load 10 $core_outputs
set_load 5 $router_outputs
set_load 10 $fabric_outputs
set_load 5 [get_ports scan_out*]

# Port budgets, against the mean clock arrival at the engine's registers
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
    # Flat timing with the tile copies: the reference registers of the top alone
    foreach {clock name} $::port_reference {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "port reference $name of $clock not found"
        }
        set reference_outside($clock) [list -clock $clock -reference_pin $pin]
    }
    set core_outside $reference_outside(core_clk)
    set fabric_outside $reference_outside(fab_clk)
} else {
    set core_outside [at_mean_arrival core_clk]
    set fabric_outside [at_mean_arrival fab_clk]
}

# Core request and response ports, west
set_input_delay {*}$core_outside -max 445 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 445 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Router ports, east
set_input_delay {*}$core_outside -max 355 $router_inputs
set_input_delay {*}$core_outside -min 0 $router_inputs
set_output_delay {*}$core_outside -max 355 $router_outputs
set_output_delay {*}$core_outside -min 0 $router_outputs

# AHB-Lite slave, west
set_input_delay {*}$fabric_outside -max 1100 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1100 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Test pins, where no case analysis holds them
set_input_delay {*}$core_outside -max 100 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# Raw resets
# core_rst_n and fab_rst_n are asserted asynchronously and reach only the clear pins of their reset synchronizers,
# which re-time the release. They are bounded to one core cycle instead of a clock, and have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}] 888
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Crossings between core_clk and fab_clk
# The clocks are asynchronous. Every path between them ends in a two-stage synchronizer (the handshakes of
# rce_ahb_regs and the other domain's copy of each reset) or in a register that a synchronized handshake loads at
# least two receiving cycles later. One core cycle bounds each path, so that held data settles before it is taken,
# and hold is not checked between unrelated clocks. Where the flow leaves the test pins free, their paths into the
# fabric domain fall under the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] 888
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] 888
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
