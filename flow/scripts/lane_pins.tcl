# Lane pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Place the clock pin at the center on M5, where the top's tap drops onto it in every mirrored copy
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] [expr {$height / 2}]] -pin_size {0.024 0.096}

# Put the gather pins on the east edge, in the south half
set_io_pin_constraint -region right:0-[expr {$height / 2}] -pin_names [get_ports {req_* ret_*}]

# Put the other pins on the south edge, which faces the column partner
set_io_pin_constraint -region bottom:* -pin_names [get_ports {var_* step_* res_* cfg_* rst_n scan_*}]
