# Wire capacitance for the repair after global routing, scaled by RCE_GRT_CAP_SCALE
# The repair reads each net's parasitics from its global route with the platform's layer values. On e14
# the extraction of the routed nets gave the long ones more capacitance than that estimate, at about the
# same resistance: median 1.13 times at 10 to 20 fF and 1.22 times above 20 fF (short nets read less, 0.68
# times below 2 fF, mostly pin access). The layers' capacitance on M2 to M7 is therefore scaled for the
# global-route stage only.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $::env(RCE_GRT_CAP_SCALE)}]
    incr scaled
  }
}
close $stream
if {$scaled != 6} {
  utl::error FLW 977 "Layer capacitance scaled on $scaled of the six layers M2 to M7 ($::env(PLATFORM_DIR)/setRC.tcl)."
}

# The repair after global routing works on every violating endpoint, and keeps a fifth of the slew and
# capacitance limits in reserve for the routed wires. Set here, they hold for this stage only.
set ::env(TNS_END_PERCENT) 100
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
