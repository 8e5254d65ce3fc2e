# Layout picture of a placed level

read_db $::env(LAYOUT_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show cells, macros, the M5 straps and the pins
# Draw at LAYOUT_WIDTH pixels, about five a micron, because the GUI leaves standard cells out of
# narrower pictures. Supply nets are hidden, since they cover the cells.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
exit
