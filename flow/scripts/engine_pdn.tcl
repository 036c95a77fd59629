# Engine power grid
source [file join [file dirname [info script]] grid.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set pitch $::env(RCE_BUMP_PITCH_UM)
set first_bump [lindex [bump_sites $pitch] 0]

define_pdn_grid -name engine -voltage_domains CORE -pins M9

# Rails, tied up to M6 through M3 and M5 straps, so that M4 stays free for the spine
# The top's cells drive the spine's long wires and draw more current an area than the tiles, so the
# straps stand twice as dense as the tile's.
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M3 -width 0.09 -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# M6 strap pairs in the spine and the strips
# The M6 blockages over the reserved bands keep these straps out of them. Pairs every 4.32 um took 12% of
# the spine's M6 and left the global route of e06 far from converging, so they stand every 8.64 um.
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(RCE_TOP_M6_PITCH_UM) -offset 2.0

# One more M6 pair along the spine's north edge
# The pitch leaves the spine's top 6 um, under the tiles' pin edge where its busiest cells sit, without M6,
# and their current reached the straps through 6 um of M3 and M5 (4.7% drop). The south edge already
# has a pair of the pitch next to the tiles.
set spine_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_north [expr {max($spine_north, [[$inst getBBox] yMin])}]
  }
}
# The offset is the centre of the lower strap. The upper strap ends 16 M6 tracks (1.024 um) below the
# tiles. Two tracks below them, its vias down to M3 and M5 took the room where the detailed router reaches
# the tiles' pins, and 331 of the 416 markers that e12's router kept were VDD against pin wires there.
set north_offset [expr {[ord::dbu_to_microns $spine_north] - $core_y - 1.024 - 0.672 + 0.144}]
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(RCE_TOP_M6_PITCH_UM) \
  -number_of_straps 1 -offset $north_offset

# M7 straps over the whole engine, down to the tiles' M6 pins
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0

# M8 and M9 strap pairs at a tenth of the bump pitch, a pair centred on every bump row and column
# M8 and M9 have the sheet resistance of M7, so the straps cover most of the area. Straps under the bumps
# alone (1.6 um every 50 um) left the tiles' pins 4.8% below the supply.
set wide 1.6
set pair_pitch [expr {$pitch / 10.0}]
set gap [expr {$pair_pitch / 2.0 - $wide}]
set pair_offset [expr {($wide + $gap) / 2}]
proc strap_offset {bump_um core_um pair_offset pair_pitch} {
  set offset [expr {$bump_um - $core_um - $pair_offset}]
  return [expr {$offset - floor($offset / $pair_pitch) * $pair_pitch}]
}
add_pdn_stripe -grid engine -layer M8 -width $wide -spacing $gap -pitch $pair_pitch \
  -offset [strap_offset [lindex $first_bump 2] $core_y $pair_offset $pair_pitch]
add_pdn_stripe -grid engine -layer M9 -width $wide -spacing $gap -pitch $pair_pitch \
  -offset [strap_offset [lindex $first_bump 1] $core_x $pair_offset $pair_pitch]

# Vias
# The cut pitches keep V6 and V8 arrays at the spacing of the kit's rules, which pdngen's default arrays
# break.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M3}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M3 M6}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Tile copies, joined at their M6 pins by the M7 straps above them
# The halo keeps the M3 and M5 straps clear of the tiles' side edges, which the detailed placer's check of
# blocked layers counts against the tile.
set tile_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $tile_masters} {
    lappend tile_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name tiles -macro -cells $tile_masters -voltage_domains CORE -halo {0.5 0 0.5 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
