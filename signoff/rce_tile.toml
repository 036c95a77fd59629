include = "signoff/rce_tile.limits.toml"
design = "designs/rce_tile.json"

[files]
synth = "build/flow/tile/results/asap7/rce_tile/base/1_synth.v"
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
