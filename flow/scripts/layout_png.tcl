# Picture of a placed or routed database: RCE_ODB in, RCE_PNG out, about RCE_WIDTH_PX pixels wide
# Run without -gui; the view is drawn by gui::show on the script's second half.
if {![info exists ::rce_drawing]} {
  read_db $::env(RCE_ODB)
  set ::rce_drawing 1
  gui::show "source [info script]" false
  exit
}
set block [ord::get_db_block]
set width_um [ord::dbu_to_microns [[$block getBBox] getDX]]
set resolution [expr {$width_um / $::env(RCE_WIDTH_PX)}]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(RCE_PNG)
