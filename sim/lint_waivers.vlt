`verilator_config
// Waivers of make lint, each with its reason.
//
// PINCONNECTEMPTY: the tiles' scan_out pins are left open in the engine's RTL on purpose. Scan flops are
// swapped in and the chains stitched by location after synthesis, and the tiles' scan ports join the
// chains then (doc/constraints.rst, scan).
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/rce_engine.sv" -match "*scan_out*"
// SYNCASYNCNET: rtr_rsp_valid reaches registers and, through the response ingress's entry-gate enables,
// the enable latch of the clock gate model (sim/asap7_icg.v). The latch is level sensitive, which Verilator
// reports as an asynchronous use; no register has rtr_rsp_valid as a set or reset.
lint_off -rule SYNCASYNCNET -file "*rtl/top/rce_engine.sv" -match "*rtr_rsp_valid*"
// SYNCASYNCNET: edge_valid_q is the enable of the arrival notice's clock gate as well as a register input, for
// the same reason.
lint_off -rule SYNCASYNCNET -file "*rtl/top/rce_rsp_ingress.sv" -match "*edge_valid_q*"
