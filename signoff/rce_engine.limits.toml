# Massasauga-RCE engine top, targets of the specification
kind = "block"
kit = "asap7"
cells = 28000                  # twice the estimate of 14,000 own instances, as a ceiling

[limits]
ir_drop_pct = 1.6              # 2.0% of the 3% budget at 1.25 times the virus power, referred to 1.0 times

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888              # 1.125 GHz, set by the router link
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5                # 400 MHz AHB-Lite fabric clock
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "core_req*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "core_rsp*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[goal]]
figure = "bench_requests_per_kcycle"
min = 4000                     # four requests every cycle to distinct banks

[[goal]]
figure = "bench_reads_per_kcycle"
min = 1000                     # one read to the router every cycle

[[goal]]
figure = "bench_responses_per_kcycle"
min = 1000                     # one router response taken every cycle

[[goal]]
figure = "bench_response_latency_cycles"
max = 8                        # router response to its first waiter's port, no contention

[[goal]]
figure = "bench_hit_interval_cycles"
max = 1                        # back-to-back hits to one address, one per cycle

[[goal]]
figure = "die_area_um2"
max = 118000                   # eight tile outlines, channels of at most 12 um, spine and strips (113,069 um2 at the freeze)
