# Lane macro placement

# Place the state SRAM flush with the west and north core edges, mirrored about its vertical axis
# so that its pin edge (the macro's left edge, M4) faces the logic to the east.
set block [ord::get_db_block]
set core [$block getCoreArea]
set state [lindex [get_cells -hierarchical -filter "ref_name == fakeram7_128x64" *] 0]
set state_inst [sta::sta_to_db_inst $state]
set master [$state_inst getMaster]

# Round its origin down to a multiple of 0.048 um, which puts its M4 pins on the M4 tracks.
set track [ord::microns_to_dbu 0.048]
set state_y [expr {[$core yMax] - [$master getHeight]}]
set state_y [expr {$state_y - $state_y % $track}]
$state_inst setOrient MY
$state_inst setLocation [$core xMin] $state_y
$state_inst setPlacementStatus FIRM
puts "Placed [$state_inst getName] at the north-west corner, orientation MY"

