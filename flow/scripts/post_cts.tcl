# Constraints after the clock tree

set block [ord::get_db_block]

# Follow a clock net back through buffers; stop at a clock gate
proc clock_source_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

# Hang each SRAM clock pin on the nearest register leaf of its own ungated clock
# Give each SRAM a leaf of its own. Three banks of the surface on one leaf took 75 of its 110 fF and
# broke the clock slew limit at their pins (run partition_route_1).
set used_leaves {}
set sram_clock_reach 20.0
set sram_clock_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach entry $::sram_clock_pins {
  lassign $entry name source_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  # Measure from the clock pin, which lies on the SRAM's pin edge far from its origin
  set pin_box [$pin getBBox]
  set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {[[clock_source_net $leaf] getName] ne $source_name} {
      continue
    }
    if {[lsearch -exact $used_leaves [$leaf getName]] >= 0} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock tree: no register leaf of $source_name for $name"
  }
  lappend used_leaves [$best getName]
  # Give an SRAM beyond the reach of every leaf a buffer of its own at its pin, fed from the leaf's
  # parent net. Hung on leaves 70 to 83 um away, four surface banks were clocked 50 ps after the
  # latest flop and slowed the clock slew of the leaves' flops to 110 ps (run top_route_3).
  set distance [ord::dbu_to_microns $best_distance]
  if {$distance <= $sram_clock_reach} {
    $pin connect $best
    puts "Clock tree: $name clocked from [$best getName], $distance um away"
    continue
  }
  # Take the parent net only through a buffer, so that the SRAM never climbs above its clock gate
  set parent ""
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf_buffer [$iterm getInst]
      set parent [[$leaf_buffer findITerm A] getNet]
    }
  }
  if {$parent eq ""} {
    $pin connect $best
    puts "Clock tree: $name clocked from [$best getName], $distance um away, whose driver is no buffer"
    continue
  }
  set buffer_name clkbuf_sram_[string map {. _} $name]
  set buffer [odb::dbInst_create $block $sram_clock_master $buffer_name]
  set output [odb::dbNet_create $block ${buffer_name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $pin connect $output
  # Place it halfway between the leaf's buffer and the pin, so that neither the parent net nor the
  # SRAM's own net carries more than half of the distance
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $sram_x) / 2}] [expr {($leaf_y + $sram_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $name clocked by $buffer_name from [$parent getName], the nearest leaf being $distance um away"
}

# Move each clock buffer that stands further than CLOCK_LOAD_REACH um from the registers it drives
# onto their center, where a level sets it
# The tree builder left the last buffers of small gated trees near their clock gate. At the top,
# fourteen such buffers stood 26 to 138 um from their loads, and the register file's surface write
# registers saw 221 ps of clock slew on estimates (run top_route_3).
set moved 0
set load_reach [expr {[info exists ::env(CLOCK_LOAD_REACH)] ? $::env(CLOCK_LOAD_REACH) : ""}]
foreach net [$block getNets] {
  if {$load_reach eq "" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        incr registers
      }
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[string match htree_* [$driver getName]] || [string match clkbuf_sram_* [$driver getName]] || [$driver isDoNotTouch]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set center_x [expr {$sum_x / [llength $loads]}]
  set center_y [expr {$sum_y / [llength $loads]}]
  lassign [$driver getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs($x - $center_x) + abs($y - $center_y)}]]
  if {$distance <= $load_reach} {
    continue
  }
  $driver setLocation $center_x $center_y
  incr moved
  puts "Clock tree: [$driver getName] moved $distance um onto its [llength $loads] loads"
}
if {$load_reach ne ""} {
  puts "Clock tree: $moved clock buffers moved onto their loads"
}

# Split the wide leaves of the clocks that a level names
if {[info exists ::env(CLOCK_LEAF_SPLIT)]} {
  source $::env(FLOW_DIR)/scripts/clock_leaf_split.tcl
}

# Balance the gated trees of the levels that ask for it against their free registers
if {[info exists ::env(CLOCK_GATE_BALANCE)]} {
  source $::env(FLOW_DIR)/scripts/clock_gate_balance.tcl
}

# Balance the branches of the levels that ask for it
if {[info exists ::env(CLOCK_BRANCH_BALANCE)]} {
  source $::env(FLOW_DIR)/scripts/clock_branch_balance.tcl
}

# Trim the top's branches against the partitions' insertion
if {[info exists ::env(CLOCK_TRIM_TCL)]} {
  source $::env(CLOCK_TRIM_TCL)
}

# Delay the tree at the clock port of the levels that set an arrival target
if {[info exists ::env(CLOCK_ROOT_TARGET)]} {
  source $::env(FLOW_DIR)/scripts/clock_root_delay.tcl
}

# Read the level's SDC again with the tree built, so that port budgets count from the mean clock
# arrival, then repair timing against it and legalize
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_DIR)/scripts/shift_hold.tcl
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
