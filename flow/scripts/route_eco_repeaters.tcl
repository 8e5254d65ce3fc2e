# Route ECO repeaters

# Split the routed two-pin data nets that stay over the slew limit after slew sizing with a repeater
# on their own route, at the point of the route outside every block and macro that splits the
# distance from driver to load most evenly. route_eco.tcl sources this in its closing pass after
# route_eco_slew_sizing.tcl, and then legalizes the repeaters and routes both halves again.
#
# The top's long nets cross the partitions, where no cell can stand, and the repair before routing
# puts its buffers on Steiner points over them, which legalization then moves to the nets' ends. The
# route itself runs through the channels and bands, so a point on it is a place where a repeater can
# stand. In run clean_checkout_2, scan_chain_out_20 ran 345 um from the east band along the center
# band and down the surface's east channel to scan_out[20], at 677.8 ps with a BUFx12 driver.
#
# The moves pass sources it for clock nets too, with repeater_clock_pins naming the clock pins over
# ECO_CLOCK_REPEATER_SLEW on the routed parasitics. A clock repeater is the tree's own buffer and
# its net takes the clock net's type and rule. In run clean_checkout_5 the west channel's branch
# (clknet_3_2_0_clk_regs) ran 233 um around the surface's south end from one BUFx12 to the next,
# with 333 ps of slew at its load, and the registers behind it, the variate valid register among
# them, arrived 58 ps after the mean at the fast corner.
set block [ord::get_db_block]
set repeater_clock [info exists repeater_clock_pins]
if {$repeater_clock} {
  set repeater_cell [expr {[env_var_exists_and_non_empty ECO_CLOCK_REPEATER_CELL] ? \
    $::env(ECO_CLOCK_REPEATER_CELL) : [lindex $::env(CTS_BUF_LIST) 0]}]
  set repeater_prefix clock_repeater
} else {
  set repeater_cell [expr {[env_var_exists_and_non_empty ECO_REPEATER_CELL] ? \
    $::env(ECO_REPEATER_CELL) : "BUFx12f_ASAP7_75t_SL"}]
  set repeater_prefix repeater
}
set repeater_master [[ord::get_db] findMaster $repeater_cell]
if {$repeater_master eq "NULL"} {
  error "Route ECO: repeater cell $repeater_cell is not in the libraries"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the boxes where no cell can stand
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}

# Tell whether a point lies outside the core or inside a partition or a macro
set core [$block getCoreArea]
proc repeater_blocked {x y} {
  set margin $::dbu
  if {$x < [$::core xMin] + $margin || $x > [$::core xMax] - $margin || $y < [$::core yMin] + $margin
      || $y > [$::core yMax] - $margin} {
    return 1
  }
  foreach box $::blocked {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# List points every micron along the routed segments of a net
proc repeater_route_points {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set steps [expr {max(1, $length / $::dbu)}]
        for {set step 0} {$step <= $steps} {incr step} {
          lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
        }
      }
      set last $point
    }
  }
  return $points
}

# Find each violating net's driver and single load
set violators [expr {$repeater_clock ? $repeater_clock_pins : [sizing_violators]}]
set candidates [dict create]
set repeater_seen [dict create]
foreach name $violators {
  if {$repeater_clock} {
    # Pass over the pins that the moves took off the design
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "Route ECO: repeaters, clock pin $name left the design in the moves"
      continue
    }
    set net [$iterm getNet]
  } elseif {[llength [set pin [get_pins -quiet $name]]]} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {([$net getSigType] eq "CLOCK") != $repeater_clock || [dict exists $candidates [$net getName]]
      || [dict exists $repeater_seen [$net getName]]} {
    continue
  }
  dict set repeater_seen [$net getName] 1
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads [$iterm getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getBBox]
  }
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    puts "Route ECO: repeaters, [$net getName] has [llength $drivers] drivers and [llength $loads] loads and stays"
    continue
  }
  dict set candidates [$net getName] [list $net [lindex $drivers 0] [lindex $loads 0]]
}

# Put a repeater on each net at the most even free point of its route
# The driver moves to a new net into the repeater, so the net keeps its name and its port.
set added 0
set ::repeater_points [dict create]
dict for {name candidate} $candidates {
  lassign $candidate net driver load_box
  set driver_box [$driver getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
  set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
  set best {}
  set best_gap 0
  set span [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
  foreach point [repeater_route_points $net] {
    lassign $point x y
    if {[repeater_blocked $x $y]} {
      continue
    }
    set gap [expr {abs((abs($x - $driver_x) + abs($y - $driver_y)) - (abs($x - $load_x) + abs($y - $load_y)))}]
    if {![llength $best] || $gap < $best_gap} {
      set best $point
      set best_gap $gap
    }
  }
  if {![llength $best] || $best_gap > 0.5 * $span} {
    puts [format "Route ECO: repeaters, %s has no free point near the middle of its route and stays" $name]
    continue
  }
  lassign $best x y
  set repeater [odb::dbInst_create $block $repeater_master "${repeater_prefix}_$added\_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  set repeater_net [odb::dbNet_create $block "[$repeater getName]_net"]
  if {$repeater_clock} {
    $repeater_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $repeater_net setNonDefaultRule [$net getNonDefaultRule]
    }
  }
  $driver disconnect
  $driver connect $repeater_net
  [$repeater findITerm A] connect $repeater_net
  [$repeater findITerm Y] connect $net
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  dict set ::repeater_points [$repeater getName] [list $x $y]
  puts [format "Route ECO: repeaters, %s (%s) at %.1f %.1f um on %s, %.0f um from driver to load" \
    [$repeater getName] [$repeater_master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name \
    [expr {$span / double($dbu)}]]
  incr added
}
puts "Route ECO: repeaters, $added added on [dict size $candidates] two-pin [expr {$repeater_clock ? "clock" : "data"}] nets over the slew limit"
