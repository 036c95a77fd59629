# Massasauga-RCE combining tile, functional mode (ps, fF)

create_clock -name core_clk -period 888 [get_ports core_clk]

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off holds scan_en low, as in functional use. The flow leaves it free, so that its repair sees the scan
    # paths and the enable's own tree as well.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] rce_tile_common.sdc]

# Flow only: the test pins are static in functional use, and their setup is timed in the shift mode at 10 ns.
# Their hold stays timed here, so that the flow's repair still sees the scan paths.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -setup -from [get_ports scan_en]
}

# Scan chains
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
