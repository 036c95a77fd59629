# Supply bumps of rce_engine at 50 um pitch, written by flow/scripts/engine_bumps.tcl
[power]
sources.VDD = [["M9", 15.386, 30.030], ["M9", 20.386, 30.030], ["M9", 115.386, 30.030], ["M9", 120.386, 30.030], ["M9", 215.386, 30.030], ["M9", 220.386, 30.030], ["M9", 315.386, 30.030], ["M9", 320.386, 30.030], ["M9", 415.386, 30.030], ["M9", 420.386, 30.030], ["M9", 515.386, 30.030], ["M9", 520.386, 30.030], ["M9", 65.386, 80.030], ["M9", 70.386, 80.030], ["M9", 165.386, 80.030], ["M9", 170.386, 80.030], ["M9", 265.386, 80.030], ["M9", 270.386, 80.030], ["M9", 365.386, 80.030], ["M9", 370.386, 80.030], ["M9", 465.386, 80.030], ["M9", 470.386, 80.030], ["M9", 15.386, 130.030], ["M9", 20.386, 130.030], ["M9", 115.386, 130.030], ["M9", 120.386, 130.030], ["M9", 215.386, 130.030], ["M9", 220.386, 130.030], ["M9", 315.386, 130.030], ["M9", 320.386, 130.030], ["M9", 415.386, 130.030], ["M9", 420.386, 130.030], ["M9", 515.386, 130.030], ["M9", 520.386, 130.030], ["M9", 65.386, 180.030], ["M9", 70.386, 180.030], ["M9", 165.386, 180.030], ["M9", 170.386, 180.030], ["M9", 265.386, 180.030], ["M9", 270.386, 180.030], ["M9", 365.386, 180.030], ["M9", 370.386, 180.030], ["M9", 465.386, 180.030], ["M9", 470.386, 180.030]]
sources.VSS = [["M9", 67.886, 30.030], ["M9", 72.886, 30.030], ["M9", 167.886, 30.030], ["M9", 172.886, 30.030], ["M9", 267.886, 30.030], ["M9", 272.886, 30.030], ["M9", 367.886, 30.030], ["M9", 372.886, 30.030], ["M9", 467.886, 30.030], ["M9", 472.886, 30.030], ["M9", 17.886, 80.030], ["M9", 22.886, 80.030], ["M9", 117.886, 80.030], ["M9", 122.886, 80.030], ["M9", 217.886, 80.030], ["M9", 222.886, 80.030], ["M9", 317.886, 80.030], ["M9", 322.886, 80.030], ["M9", 417.886, 80.030], ["M9", 422.886, 80.030], ["M9", 517.886, 80.030], ["M9", 522.886, 80.030], ["M9", 67.886, 130.030], ["M9", 72.886, 130.030], ["M9", 167.886, 130.030], ["M9", 172.886, 130.030], ["M9", 267.886, 130.030], ["M9", 272.886, 130.030], ["M9", 367.886, 130.030], ["M9", 372.886, 130.030], ["M9", 467.886, 130.030], ["M9", 472.886, 130.030], ["M9", 17.886, 180.030], ["M9", 22.886, 180.030], ["M9", 117.886, 180.030], ["M9", 122.886, 180.030], ["M9", 217.886, 180.030], ["M9", 222.886, 180.030], ["M9", 317.886, 180.030], ["M9", 322.886, 180.030], ["M9", 417.886, 180.030], ["M9", 422.886, 180.030], ["M9", 517.886, 180.030], ["M9", 522.886, 180.030]]
