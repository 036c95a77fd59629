# Massasauga-RCE combining tile, constraints of both modes (ps, fF)

# Clock uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
# Timing views are written without the clock's driver, which write_timing_model would add to every arc,
# and without the inputs' driver: the view-writing session sets each input transition itself.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# Port budgets, against the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Request broadcast, from the west
set broadcast [get_ports {req_valid* req_bank_valid* req_bank* req_addr* req_id* req_tag*}]
set_input_delay {*}$outside -max 600 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Response dispatch and arrival notices, from the response ingress
set dispatch [get_ports {dsp_valid dsp_tag* dsp_echo* dsp_data* arv_valid arv_tag*}]
set_input_delay {*}$outside -max 600 $dispatch
set_input_delay {*}$outside -min 0 $dispatch

# Reset, from the top's core reset synchronizer
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Grants and scan enable, which feed logic in the tile
set grants [get_ports {rd_grant wq_grant* scan_en}]
set_input_delay {*}$outside -max 575 $grants
set_input_delay {*}$outside -min 0 $grants

# Tile number
# tile_id is tied at the top and never changes. A nominal budget keeps its paths timed without making the
# read tag look critical.
set_input_delay {*}$outside -max 100 [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]

# Read offer, to the read arbiter in the east strip
set offer [get_ports {rd_valid rd_addr* rd_tag*}]
set_output_delay {*}$outside -max 700 $offer
set_output_delay {*}$outside -min 0 $offer

# Headroom, events, credits and waiter buses
set results [get_ports {room_entry* room_slot ev_alloc* ev_merge* ev_drop dsp_credit wq_push* wtr_*}]
set_output_delay {*}$outside -max 650 $results
set_output_delay {*}$outside -min 0 $results
