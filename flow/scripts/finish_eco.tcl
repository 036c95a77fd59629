# ECO stages on the routed database, ahead of the fill cells (PRE_FILLCELL_TCL)
# The hardened blocks' masters first take any new layer of their current abstracts (macro_obstructions.tcl).
# RCE_ROUTE_ECO = 1: repair from the extraction, with the changed nets routed again (route_eco.tcl)
# RCE_VT_ECO = 1: threshold-voltage swaps only, which keep every placement and wire (vt_eco.tcl)
source [file join $::env(RCE_SCRIPTS) macro_obstructions.tcl]
foreach {switch script} {RCE_ROUTE_ECO route_eco.tcl RCE_VT_ECO vt_eco.tcl} {
  if {[info exists ::env($switch)] && $::env($switch)} {
    source [file join $::env(RCE_SCRIPTS) $script]
  }
}
