# Massasauga-RCE engine, functional mode (ps, fF)

create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# Test pins
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off holds scan_en and test_mode low, as in functional use. The flow leaves them free, so that its repair
    # sees the scan paths and the enable's own tree as well.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] rce_engine_common.sdc]

# Flow only: the test pins are static in functional use, and their setup is timed in the shift mode at 10 ns.
# Their hold stays timed here, so that the flow's repair still sees the scan paths.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Scan chains
set core_scan_in [get_ports -filter {full_name != scan_in[16]} scan_in*]
set core_scan_out [get_ports -filter {full_name != scan_out[16]} scan_out*]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]
