# Massasauga-RCE engine, scan shift (ps, fF)

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# Test pins
# Shift holds scan_en high, which also opens every clock gate, and test_mode high, which holds the
# synchronized resets inactive.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] rce_engine_common.sdc]

# Scan chains
set core_scan_in [get_ports -filter {full_name != scan_in[16]} scan_in*]
set core_scan_out [get_ports -filter {full_name != scan_out[16]} scan_out*]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]
