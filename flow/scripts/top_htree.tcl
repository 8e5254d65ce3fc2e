# Top clock H-tree

# Build the clk tree down to the five partition taps and the two band branches by script. The tree
# builder then works only below the band branches, the clock gates and host_clk. Each entry gives
# buffer, input net, x and y in um. The lane taps sit in the channels between the two lanes of a
# column, the surface branch runs beside the west branch with the same number of stages, and the
# band branches hang on the west and east branches.
source $::env(FLOW_DIR)/scripts/pre_cts.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster BUFx16f_ASAP7_75t_SL]
set clock_net [[$block findBTerm clk] getNet]

set buffers {
  htree_root          clk                 204.012   4.0
  htree_west          htree_root          150.828 115.5
  htree_east          htree_root          257.196 115.5
  htree_lane_west     htree_west           89.436 115.5
  htree_lane_east     htree_east          318.588 115.5
  htree_surface       htree_root          150.828 113.0
  htree_surface_tap   htree_surface       150.828 118.0
  htree_band_west     htree_west           17.0   115.5
  htree_band_east     htree_east          382.0   115.5
}
set taps {
  u_lane0   htree_lane_west
  u_lane2   htree_lane_west
  u_lane1   htree_lane_east
  u_lane3   htree_lane_east
  u_surface htree_surface_tap
}

# Collect the top's own clk sinks before the tree changes the net
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend sinks $iterm
  }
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

# Move each partition clock pin to its tap
foreach {partition buffer} $taps {
  set pin [[$block findInst $partition] findITerm clk]
  $pin disconnect
  $pin connect [$block findNet ${buffer}_clk]
}

# Move the top's own sinks to the nearer band branch
set middle [expr {[[$block getDieArea] xMax] / 2}]
set counts {west 0 east 0}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set side [expr {$x < $middle ? "west" : "east"}]
  $iterm disconnect
  $iterm connect [$block findNet htree_band_${side}_clk]
  dict incr counts $side
}
puts "H-tree: [dict get $counts west] sinks on the west band branch, [dict get $counts east] on the east"

# Keep the scripted buffers as built
set_dont_touch [get_cells htree_*]

# Let the tree builder work on the band branches, the clock gates' outputs and host_clk
set clock_nets {htree_band_west_clk htree_band_east_clk}
lappend clock_nets [[[$block findBTerm host_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
puts "H-tree: the tree builder works on [llength $clock_nets] nets"
