# Surface pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Place the clock pin at the center on M5
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] [expr {$height / 2}]] -pin_size {0.024 0.096}

# Keep pins off the edge stretches that the banks and their keep-outs cover
set halo_x $::env(MACRO_KEEP_OUT)
set halo_y $::env(MACRO_KEEP_OUT)
set excludes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $halo_x)}]
  set x2 [expr {min($width, [ord::dbu_to_microns [$box xMax]] + $halo_x)}]
  set y1 [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $halo_y)}]
  set y2 [expr {min($height, [ord::dbu_to_microns [$box yMax]] + $halo_y)}]
  if {$y1 < 1.0} { lappend excludes -exclude bottom:$x1-$x2 }
  if {$y2 > $height - 1.0} { lappend excludes -exclude top:$x1-$x2 }
  if {$x1 < 1.0} { lappend excludes -exclude left:$y1-$y2 }
  if {$x2 > $width - 1.0} { lappend excludes -exclude right:$y1-$y2 }
}
set ::env(PLACE_PINS_ARGS) $excludes

# Put each lane's gather pins on the edge and in the half that face that lane
set middle [expr {$height / 2}]
set_io_pin_constraint -region left:$middle-$height -pin_names [get_ports lane0_*]
set_io_pin_constraint -region left:0-$middle -pin_names [get_ports lane2_*]
set_io_pin_constraint -region right:$middle-$height -pin_names [get_ports lane1_*]
set_io_pin_constraint -region right:0-$middle -pin_names [get_ports lane3_*]

# Put configuration, reset and scan pins on the south edge
set_io_pin_constraint -region bottom:* -pin_names [get_ports {cfg_* rst_n scan_*}]
