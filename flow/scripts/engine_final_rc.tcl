# M8 and M9 carry only the grid, and the platform gives them no resistance, which stops the final report's
# drop analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

source [file join [file dirname [info script]] release_tree.tcl]
