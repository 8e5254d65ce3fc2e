# Surface macro placement

# Place banks 0 to 3 in a row along the north core edge and banks 4 to 7 along the south edge, bank
# k + 4 below bank k, each flush with its edge. The banks of a pair (0 and 1, 2 and 3) turn their pin
# edges (the macro's left edge, M4) toward each other across a channel of logic, and the pairs stand
# back to back at the center line, so that no pin edge faces the body of another macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x_min [$core xMin]
set x_max [$core xMax]
set x_center [expr {($x_min + $x_max) / 2}]

set banks {}
foreach k {0 1 2 3 4 5 6 7} {
  set cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" u_bank${k}*]
  lappend banks [sta::sta_to_db_inst [lindex $cell 0]]
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]

# Set the column and orientation of each bank, west to east
set columns [list $x_min [expr {$x_center - $bank_width}] $x_center [expr {$x_max - $bank_width}]]
set north_orients {MY R0 MY R0}
set south_orients {R180 MX R180 MX}

# Put every bank's M4 pins on the M4 tracks at 0.012 + 0.048n um. An upright bank needs an origin at
# a multiple of 0.048 um, and a bank flipped about its horizontal axis one 0.024 um off that.
set track [ord::microns_to_dbu 0.048]
set north_y [expr {[$core yMax] - $bank_height}]
set north_y [expr {$north_y - $north_y % $track}]
set south_y [expr {[$core yMin] + $track / 2}]
set south_y [expr {$south_y + ($track / 2 - $south_y % $track + $track) % $track}]

foreach k {0 1 2 3} {
  set north [lindex $banks $k]
  $north setOrient [lindex $north_orients $k]
  $north setLocation [lindex $columns $k] $north_y
  $north setPlacementStatus FIRM

  set south [lindex $banks [expr {$k + 4}]]
  $south setOrient [lindex $south_orients $k]
  $south setLocation [lindex $columns $k] $south_y
  $south setPlacementStatus FIRM
}
puts "Placed eight banks along the north and south edges, pin edges facing two channels"
