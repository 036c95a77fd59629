# Netlist and placement-estimated SPEF of a placed database, for the reports before routing

foreach flavour {L SL} {
  foreach file [glob $::env(RCE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*] {
    read_liberty $file
  }
}
read_liberty $::env(RCE_TILE_VIEW)
read_db $::env(RCE_ODB)

# Clock wires are estimated on M5, as the tile's clock tree step does.
source $::env(RCE_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(RCE_OUT).spef

# Taps and fill have no Liberty, and would only be black boxes in the timer.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RCE_OUT).v
