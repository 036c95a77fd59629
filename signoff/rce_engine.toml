include = ["signoff/rce_engine.limits.toml", "signoff/rce_engine.bumps.toml", "signoff/rce_engine.lockups.toml"]
design = "designs/rce_engine.json"
patience = 4

[files]
synth = "build/flow/engine/results/asap7/rce_engine/base/1_2_yosys.v"
odb = "build/flow/engine/results/asap7/rce_engine/base/6_final.odb"
gds = "build/flow/engine/results/asap7/rce_engine/base/6_final.gds"

[[macro]]
name = "rce_tile"
lef = "build/flow/tile/results/asap7/rce_tile/base/rce_tile.lef"
gds = "build/flow/tile/results/asap7/rce_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/results/asap7/rce_tile/base/rce_tile_slow.lib", fast = "build/flow/tile/results/asap7/rce_tile/base/rce_tile_fast.lib", typical = "build/flow/tile/results/asap7/rce_tile/base/rce_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rce_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "rce_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the seventeen chains stitched by location after synthesis; the tiles' scan inputs, tied low in the RTL, then join the chains, and the tiles read them only with scan_en high"

[power]
workload = "test=workload_high"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Drivers and loads of the engine's ports, and the scan ports' budgets
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["core_req*", "core_rsp*"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rtr_*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["core_clk", "fab_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["core_rst_n", "fab_rst_n"]
driver = "BUFx2_ASAP7_75t_L"

# Clock-domain crossings of the specification: core_clk and fab_clk are asynchronous
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "u_core_reset_sync.sync_stage2", "u_fab_reset_sync.sync_stage2"]
modes = ["func"]
reason = "asynchronous resets, released through rce_reset_sync and copied into the other domain by a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_config_handshake.src_busy", "u_ahb_regs.u_config_handshake.acknowledge", "u_ahb_regs.u_read_handshake.src_busy", "u_ahb_regs.u_read_handshake.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshakes between the fabric and core domains; the request register carries the name of the src_busy output that it drives in the netlist"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_config_handshake.hold", "u_ahb_regs.u_read_handshake.hold", "u_ahb_regs.u_read_handshake.return_hold"]
reason = "held words, captured with an enable that follows from the handshake's synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["g_tile[*].u_tile.rd_tag[3]"]
to = ["u_read_arb.rtr_req_tag[3]"]
reason = "bit 3 of the tag's entry index is tied low inside the tile (eight entries a bank), so the tile's timing view gives that output no clock"

# Register arrays that synthesis maps as memories
[[retimed]]
registers = ["u_counters.count"]
reason = "Yosys maps the nine counters as a memory of four-counter words and names each flop after its word, so count[1][5] of the netlist is bit 5 of count[4]. Pairing by name would compare it with the wrong bit, so the check matches these flops by behaviour instead"

[[retimed]]
registers = ["u_counters.increment"]
reason = "Yosys maps the nine increments as a memory of two-increment words and drops their constant bits, so increment[1][0] of the netlist is bit 0 of increment[2]. Pairing by name would compare it with the wrong bit, so the check matches these flops by behaviour instead"

[[retimed]]
registers = ["u_rsp_xbar.g_port*.count_q"]
reason = "Yosys maps the eight queue counts of each port as a memory of four-count words, so count_q[1][0] of the netlist is bit 0 of count_q[4]. Pairing by name would compare it with the wrong bit, so the check matches these flops by behaviour instead"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only htrans[1] is read"
