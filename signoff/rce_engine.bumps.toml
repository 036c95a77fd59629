# Supply bumps of rce_engine at 50 um pitch, written by flow/scripts/engine_bumps.tcl
[power]
sources.VDD = [["M9", 19.706, 31.110], ["M9", 24.706, 31.110], ["M9", 119.706, 31.110], ["M9", 124.706, 31.110], ["M9", 219.706, 31.110], ["M9", 224.706, 31.110], ["M9", 319.706, 31.110], ["M9", 324.706, 31.110], ["M9", 419.706, 31.110], ["M9", 424.706, 31.110], ["M9", 519.706, 31.110], ["M9", 524.706, 31.110], ["M9", 69.706, 81.110], ["M9", 74.706, 81.110], ["M9", 169.706, 81.110], ["M9", 174.706, 81.110], ["M9", 269.706, 81.110], ["M9", 274.706, 81.110], ["M9", 369.706, 81.110], ["M9", 374.706, 81.110], ["M9", 469.706, 81.110], ["M9", 474.706, 81.110], ["M9", 19.706, 131.110], ["M9", 24.706, 131.110], ["M9", 119.706, 131.110], ["M9", 124.706, 131.110], ["M9", 219.706, 131.110], ["M9", 224.706, 131.110], ["M9", 319.706, 131.110], ["M9", 324.706, 131.110], ["M9", 419.706, 131.110], ["M9", 424.706, 131.110], ["M9", 519.706, 131.110], ["M9", 524.706, 131.110], ["M9", 69.706, 181.110], ["M9", 74.706, 181.110], ["M9", 169.706, 181.110], ["M9", 174.706, 181.110], ["M9", 269.706, 181.110], ["M9", 274.706, 181.110], ["M9", 369.706, 181.110], ["M9", 374.706, 181.110], ["M9", 469.706, 181.110], ["M9", 474.706, 181.110]]
sources.VSS = [["M9", 72.206, 31.110], ["M9", 77.206, 31.110], ["M9", 172.206, 31.110], ["M9", 177.206, 31.110], ["M9", 272.206, 31.110], ["M9", 277.206, 31.110], ["M9", 372.206, 31.110], ["M9", 377.206, 31.110], ["M9", 472.206, 31.110], ["M9", 477.206, 31.110], ["M9", 22.206, 81.110], ["M9", 27.206, 81.110], ["M9", 122.206, 81.110], ["M9", 127.206, 81.110], ["M9", 222.206, 81.110], ["M9", 227.206, 81.110], ["M9", 322.206, 81.110], ["M9", 327.206, 81.110], ["M9", 422.206, 81.110], ["M9", 427.206, 81.110], ["M9", 522.206, 81.110], ["M9", 527.206, 81.110], ["M9", 72.206, 131.110], ["M9", 77.206, 131.110], ["M9", 172.206, 131.110], ["M9", 177.206, 131.110], ["M9", 272.206, 131.110], ["M9", 277.206, 131.110], ["M9", 372.206, 131.110], ["M9", 377.206, 131.110], ["M9", 472.206, 131.110], ["M9", 477.206, 131.110], ["M9", 22.206, 181.110], ["M9", 27.206, 181.110], ["M9", 122.206, 181.110], ["M9", 127.206, 181.110], ["M9", 222.206, 181.110], ["M9", 227.206, 181.110], ["M9", 322.206, 181.110], ["M9", 327.206, 181.110], ["M9", 422.206, 181.110], ["M9", 427.206, 181.110], ["M9", 522.206, 181.110], ["M9", 527.206, 181.110]]
