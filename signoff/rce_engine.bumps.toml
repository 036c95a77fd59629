# Supply bumps of rce_engine at 50 um pitch, written by flow/scripts/engine_bumps.tcl
[power]
sources.VDD = [["M9", 17.114, 31.110], ["M9", 22.114, 31.110], ["M9", 117.114, 31.110], ["M9", 122.114, 31.110], ["M9", 217.114, 31.110], ["M9", 222.114, 31.110], ["M9", 317.114, 31.110], ["M9", 322.114, 31.110], ["M9", 417.114, 31.110], ["M9", 422.114, 31.110], ["M9", 517.114, 31.110], ["M9", 522.114, 31.110], ["M9", 67.114, 81.110], ["M9", 72.114, 81.110], ["M9", 167.114, 81.110], ["M9", 172.114, 81.110], ["M9", 267.114, 81.110], ["M9", 272.114, 81.110], ["M9", 367.114, 81.110], ["M9", 372.114, 81.110], ["M9", 467.114, 81.110], ["M9", 472.114, 81.110], ["M9", 17.114, 131.110], ["M9", 22.114, 131.110], ["M9", 117.114, 131.110], ["M9", 122.114, 131.110], ["M9", 217.114, 131.110], ["M9", 222.114, 131.110], ["M9", 317.114, 131.110], ["M9", 322.114, 131.110], ["M9", 417.114, 131.110], ["M9", 422.114, 131.110], ["M9", 517.114, 131.110], ["M9", 522.114, 131.110], ["M9", 67.114, 181.110], ["M9", 72.114, 181.110], ["M9", 167.114, 181.110], ["M9", 172.114, 181.110], ["M9", 267.114, 181.110], ["M9", 272.114, 181.110], ["M9", 367.114, 181.110], ["M9", 372.114, 181.110], ["M9", 467.114, 181.110], ["M9", 472.114, 181.110]]
sources.VSS = [["M9", 69.614, 31.110], ["M9", 74.614, 31.110], ["M9", 169.614, 31.110], ["M9", 174.614, 31.110], ["M9", 269.614, 31.110], ["M9", 274.614, 31.110], ["M9", 369.614, 31.110], ["M9", 374.614, 31.110], ["M9", 469.614, 31.110], ["M9", 474.614, 31.110], ["M9", 19.614, 81.110], ["M9", 24.614, 81.110], ["M9", 119.614, 81.110], ["M9", 124.614, 81.110], ["M9", 219.614, 81.110], ["M9", 224.614, 81.110], ["M9", 319.614, 81.110], ["M9", 324.614, 81.110], ["M9", 419.614, 81.110], ["M9", 424.614, 81.110], ["M9", 519.614, 81.110], ["M9", 524.614, 81.110], ["M9", 69.614, 131.110], ["M9", 74.614, 131.110], ["M9", 169.614, 131.110], ["M9", 174.614, 131.110], ["M9", 269.614, 131.110], ["M9", 274.614, 131.110], ["M9", 369.614, 131.110], ["M9", 374.614, 131.110], ["M9", 469.614, 131.110], ["M9", 474.614, 131.110], ["M9", 19.614, 181.110], ["M9", 24.614, 181.110], ["M9", 119.614, 181.110], ["M9", 124.614, 181.110], ["M9", 219.614, 181.110], ["M9", 224.614, 181.110], ["M9", 319.614, 181.110], ["M9", 324.614, 181.110], ["M9", 419.614, 181.110], ["M9", 424.614, 181.110], ["M9", 519.614, 181.110], ["M9", 524.614, 181.110]]
