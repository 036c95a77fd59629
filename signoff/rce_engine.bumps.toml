# Supply bumps of rce_engine at 50 um pitch, written by flow/scripts/engine_bumps.tcl
[power]
sources.VDD = [["M9", 14.522, 30.030], ["M9", 19.522, 30.030], ["M9", 114.522, 30.030], ["M9", 119.522, 30.030], ["M9", 214.522, 30.030], ["M9", 219.522, 30.030], ["M9", 314.522, 30.030], ["M9", 319.522, 30.030], ["M9", 414.522, 30.030], ["M9", 419.522, 30.030], ["M9", 514.522, 30.030], ["M9", 519.522, 30.030], ["M9", 64.522, 80.030], ["M9", 69.522, 80.030], ["M9", 164.522, 80.030], ["M9", 169.522, 80.030], ["M9", 264.522, 80.030], ["M9", 269.522, 80.030], ["M9", 364.522, 80.030], ["M9", 369.522, 80.030], ["M9", 464.522, 80.030], ["M9", 469.522, 80.030], ["M9", 14.522, 130.030], ["M9", 19.522, 130.030], ["M9", 114.522, 130.030], ["M9", 119.522, 130.030], ["M9", 214.522, 130.030], ["M9", 219.522, 130.030], ["M9", 314.522, 130.030], ["M9", 319.522, 130.030], ["M9", 414.522, 130.030], ["M9", 419.522, 130.030], ["M9", 514.522, 130.030], ["M9", 519.522, 130.030], ["M9", 64.522, 180.030], ["M9", 69.522, 180.030], ["M9", 164.522, 180.030], ["M9", 169.522, 180.030], ["M9", 264.522, 180.030], ["M9", 269.522, 180.030], ["M9", 364.522, 180.030], ["M9", 369.522, 180.030], ["M9", 464.522, 180.030], ["M9", 469.522, 180.030]]
sources.VSS = [["M9", 67.022, 30.030], ["M9", 72.022, 30.030], ["M9", 167.022, 30.030], ["M9", 172.022, 30.030], ["M9", 267.022, 30.030], ["M9", 272.022, 30.030], ["M9", 367.022, 30.030], ["M9", 372.022, 30.030], ["M9", 467.022, 30.030], ["M9", 472.022, 30.030], ["M9", 17.022, 80.030], ["M9", 22.022, 80.030], ["M9", 117.022, 80.030], ["M9", 122.022, 80.030], ["M9", 217.022, 80.030], ["M9", 222.022, 80.030], ["M9", 317.022, 80.030], ["M9", 322.022, 80.030], ["M9", 417.022, 80.030], ["M9", 422.022, 80.030], ["M9", 517.022, 80.030], ["M9", 522.022, 80.030], ["M9", 67.022, 130.030], ["M9", 72.022, 130.030], ["M9", 167.022, 130.030], ["M9", 172.022, 130.030], ["M9", 267.022, 130.030], ["M9", 272.022, 130.030], ["M9", 367.022, 130.030], ["M9", 372.022, 130.030], ["M9", 467.022, 130.030], ["M9", 472.022, 130.030], ["M9", 17.022, 180.030], ["M9", 22.022, 180.030], ["M9", 117.022, 180.030], ["M9", 122.022, 180.030], ["M9", 217.022, 180.030], ["M9", 222.022, 180.030], ["M9", 317.022, 180.030], ["M9", 322.022, 180.030], ["M9", 417.022, 180.030], ["M9", 422.022, 180.030], ["M9", 517.022, 180.030], ["M9", 522.022, 180.030]]
