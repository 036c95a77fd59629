# Supply bumps of rce_engine at 50 um pitch, written by flow/scripts/engine_bumps.tcl
[power]
sources.VDD = [["M9", 20.936, 30.030], ["M9", 120.936, 30.030], ["M9", 220.936, 30.030], ["M9", 320.936, 30.030], ["M9", 420.936, 30.030], ["M9", 520.936, 30.030], ["M9", 70.936, 80.030], ["M9", 170.936, 80.030], ["M9", 270.936, 80.030], ["M9", 370.936, 80.030], ["M9", 470.936, 80.030], ["M9", 20.936, 130.030], ["M9", 120.936, 130.030], ["M9", 220.936, 130.030], ["M9", 320.936, 130.030], ["M9", 420.936, 130.030], ["M9", 520.936, 130.030], ["M9", 70.936, 180.030], ["M9", 170.936, 180.030], ["M9", 270.936, 180.030], ["M9", 370.936, 180.030], ["M9", 470.936, 180.030]]
sources.VSS = [["M9", 67.336, 30.030], ["M9", 167.336, 30.030], ["M9", 267.336, 30.030], ["M9", 367.336, 30.030], ["M9", 467.336, 30.030], ["M9", 17.336, 80.030], ["M9", 117.336, 80.030], ["M9", 217.336, 80.030], ["M9", 317.336, 80.030], ["M9", 417.336, 80.030], ["M9", 517.336, 80.030], ["M9", 67.336, 130.030], ["M9", 167.336, 130.030], ["M9", 267.336, 130.030], ["M9", 367.336, 130.030], ["M9", 467.336, 130.030], ["M9", 17.336, 180.030], ["M9", 117.336, 180.030], ["M9", 217.336, 180.030], ["M9", 317.336, 180.030], ["M9", 417.336, 180.030], ["M9", 517.336, 180.030]]
