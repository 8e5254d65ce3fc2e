# Lane pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Place the clock pin at the center on M5, where the top's tap drops onto it in every mirrored copy
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] [expr {$height / 2}]] -pin_size {0.024 0.096}

# Spread the gather pins over the whole east edge, at least five tracks apart
# Packed into the south half, their fan-out overflowed global routing along the edge. Left to
# gather near their cells over the whole edge, they left 4,641 routing violations between y = 20
# and 45 um after five iterations of detailed routing.
set_io_pin_constraint -region right:* -pin_names [get_ports {req_* ret_*}]
set ::env(PLACE_PINS_ARGS) "-min_distance 5 -min_distance_in_tracks"

# Put the other pins on the south edge, which faces the column partner
set_io_pin_constraint -region bottom:* -pin_names [get_ports {var_* step_* res_* cfg_* rst_n scan_*}]
