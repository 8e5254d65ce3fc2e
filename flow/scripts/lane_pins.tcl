# Lane pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Place the clock pin at the center on M5, where the top's tap drops onto it in every mirrored copy
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] [expr {$height / 2}]] -pin_size {0.024 0.096}

# Spread the gather pins over the whole east edge
# Packed into the south half, their fan-out overflowed global routing along the edge.
set_io_pin_constraint -region right:* -pin_names [get_ports {req_* ret_*}]

# Put the other pins on the south edge, which faces the column partner
set_io_pin_constraint -region bottom:* -pin_names [get_ports {var_* step_* res_* cfg_* rst_n scan_*}]
