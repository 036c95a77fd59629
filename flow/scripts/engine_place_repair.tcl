# Repair before the clock tree
# The ports are buffered here rather than ahead of global placement (see engine_regions.tcl). The
# broadcast and dispatch wires run most of the spine's length, and a wire under the slew limit is left
# unbuffered by repair_design unless its length is bounded.
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length $::env(RCE_MAX_WIRE_UM) -verbose
estimate_parasitics -placement
repair_timing_helper -setup
