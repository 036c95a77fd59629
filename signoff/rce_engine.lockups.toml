# Scan lockup latches of rce_engine (0), written by flow/scripts/scan_order.tcl after the clock tree
