# Scan lockup latches of rce_engine (1), written by flow/scripts/scan_order.tcl after the clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_8_0"]
reason = "lockup latches that the scan reorder after the clock tree puts into a hop that would otherwise miss hold in shift; each holds its launching flop's value while that flop's clock is high and adds no shift cycle"
