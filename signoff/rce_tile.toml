include = "signoff/rce_tile.limits.toml"
design = "designs/rce_tile.json"

[files]
synth = "build/flow/tile/results/asap7/rce_tile/base/1_2_yosys.v"
odb = "build/flow/tile/results/asap7/rce_tile/base/6_final.odb"
gds = "build/flow/tile/results/asap7/rce_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after synthesis"

[power]
workload = "test=workload"

# Port budgets of the tile, derived from the spine's wire delay in the constraints document
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["req_*", "dsp_valid", "dsp_tag", "dsp_echo", "dsp_data", "arv_valid", "arv_tag", "rst_n", "scan_in"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rd_grant", "wq_grant", "scan_en"]
input_ns = [0.0, 0.575]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tile_id"
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rd_valid", "rd_addr", "rd_tag"]
output_ns = [0.0, 0.7]
load_ff = 10

[[timing.port]]
name = ["room_entry", "room_slot", "ev_*", "dsp_credit", "wq_push", "wtr_*", "scan_out"]
output_ns = [0.0, 0.65]
load_ff = 10

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

[[allow]]
what = "unread_input"
names = ["dsp_tag[6]", "dsp_tag[7]", "dsp_tag[8]"]
reason = "the tile field of the dispatch tag is decoded at the top into each tile's own dsp_valid, and the tag bus is shared by all tiles"

[[allow]]
what = "constant_output"
names = ["rd_tag[3]"]
reason = "the read tag keeps a 4-bit entry field; with 8 entries a bank its top bit is always 0"
