# Flop-to-flop delay along the spine at the slow corner, behind the tile's port budgets
# From the project's root: LAYER=M4 REPEATER=BUFx4 openroad -no_init -threads 4 -exit constraints/spine_estimate.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set folder build/sdc/spine
set distances {50 100 200 300 450}
file mkdir $folder

# One launch and one capture flop for each distance
set netlist [open $folder/spine.v w]
puts $netlist "module spine (input clk);"
foreach row [lsearch -all $distances *] {
    puts $netlist "  wire q$row, d$row;"
    puts $netlist "  DFFHQNx1_ASAP7_75t_L launch$row (.CLK(clk), .D(d$row), .QN(q$row));"
    puts $netlist "  DFFHQNx1_ASAP7_75t_L capture$row (.CLK(clk), .D(q$row), .QN(d$row));"
}
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $folder/spine.v
link_design spine

initialize_floorplan -die_area {0 0 520 60} -core_area {2 2 518 58} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
foreach row [lsearch -all $distances *] {
    set y [expr {5 + 10 * $row}]
    place_inst -name launch$row -location [list 5 $y] -status FIRM
    place_inst -name capture$row -location [list [expr {5 + [lindex $distances $row]}] $y] -status FIRM
}

create_clock -name core_clk -period 888 [get_ports clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
source $platform/setRC.tcl
set_wire_rc -signal -layer $::env(LAYER)

# Repeaters no stronger than REPEATER, and the flops kept at x1
set weaker {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set stronger [lrange $weaker [expr {[lsearch $weaker $::env(REPEATER)] + 1}] end]
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4*} [lmap cell $stronger { string cat $cell _ASAP7* }]]

estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement

foreach row [lsearch -all $distances *] {
    set path [lindex [find_timing_paths -from [get_pins launch$row/CLK] -to [get_pins capture$row/D]] 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts [format "spine %s %s %3d um: %.0f ps from the launch clock" $::env(LAYER) $::env(REPEATER) [lindex $distances $row] $arrival]
}
