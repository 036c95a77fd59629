# Tile power grid
source [file join [file dirname [info script]] grid.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the tile's supply pins, where the top's M7 straps land.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# Under the router band there is no M6 strap, so the cells there draw their current along M5 from the
# lowest M6 pair, up to 30 um away. At 0.12 um those straps gave 1.08% of static drop at the clock buffers
# near the band's middle against the 0.8% that the tile has; at 0.216 um they have 56% of that resistance.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps above the band
# Strap pairs every 10.8 um, centred in the part of the tile above the band, leave the band to the top's
# router buses and most of the remaining M6 tracks to the bank wiring.
set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set band [ord::dbu_to_microns [expr {[m6_band_height [$die dy]] - ([$core yMin] - [$die yMin])}]]
set region [expr {[ord::dbu_to_microns [$core dy]] - $band}]
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_pairs [expr {int(($region - $m6_pair) / $m6_pitch) + 1}]
set m6_offset [format %.3f [expr {$band + ($region - ($m6_pairs - 1) * $m6_pitch - $m6_pair) / 2}]]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset -number_of_straps $m6_pairs

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
