# Top clock H-tree

# Build the clk tree to the five partition taps by script, beside the tree that the builder made for
# the top's own registers, then trim the two against each other. Each entry gives buffer, input
# net, x and y in um. The root sits at the clk pin, the west and east branches in the channels
# beside the surface, and the lane taps in the channels between the two lanes of a column. The
# surface branch runs beside the west branch with the same number of stages.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set clock_net [[$block findBTerm clk] getNet]
set buffers {
  htree_root          clk                 204.012   4.0
  htree_west          htree_root          150.828 115.5
  htree_east          htree_root          257.196 115.5
  htree_lane_west     htree_west           89.436 115.5
  htree_lane_east     htree_east          318.588 115.5
  htree_surface       htree_root          150.828 113.0
  htree_surface_tap   htree_surface       150.828 118.0
}
set taps {
  u_lane0   htree_lane_west
  u_lane2   htree_lane_west
  u_lane1   htree_lane_east
  u_lane3   htree_lane_east
  u_surface htree_surface_tap
}

# Create the buffers and their output nets
foreach {name input x y} $buffers {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  if {$input eq "clk"} {
    [$inst findITerm A] connect $clock_net
  } else {
    [$inst findITerm A] connect [$block findNet ${input}_clk]
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  puts "H-tree: $name at $x $y driven from $input"
}

# Hang each partition clock pin on its tap
foreach {partition buffer} $taps {
  [[$block findInst $partition] findITerm clk] connect [$block findNet ${buffer}_clk]
}

source $::env(FLOW_DIR)/scripts/top_trim.tcl
