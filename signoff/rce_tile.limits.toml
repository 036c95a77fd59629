# Massasauga-RCE combining tile, targets of the specification
kind = "block"
kit = "asap7"
cells = 50000                  # twice the estimate of 25,000 instances, as a ceiling

[limits]
ir_drop_pct = 0.8              # 1.0% of the 3% budget at 1.25 times the virus power, referred to 1.0 times

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
max = 9300                     # outline at 52% starting utilization of the cells, near 3:2: 8,840 um2 at the freeze (goal 9,000); 9,132.9 um2 with the resend and reset-gate mends (full13)
