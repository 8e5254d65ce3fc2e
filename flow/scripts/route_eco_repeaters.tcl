# Route ECO repeaters

# Split the routed two-pin data nets that stay over the slew limit after slew sizing, and the long
# hops of failing setup paths where the level asks for it, with a repeater on their own route. It
# stands at the point of the route outside every block and macro that splits the route's length
# from driver to load most evenly. route_eco.tcl sources this in its closing pass after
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
#
# In the passes that ECO_REPEATER_SPLIT_PASSES names, a net of several loads is split too. The
# repeater stands on the route shared by the paths to the violating loads and takes every load
# behind its point. In run clean_checkout_10 the closing pass's route left the ten leaf buffers of
# clknet_3_3_0_clk_regs at 402 to 422 ps, 292 um of route away from their driver across the
# surface, and the reset synchronizer's path to res_valid ran 89.3 ps of wire into one of two loads.
set block [ord::get_db_block]
set repeater_clock [info exists repeater_clock_pins]
if {$repeater_clock} {
  set repeater_cell [expr {[env_var_exists_and_non_empty ECO_CLOCK_REPEATER_CELL] ? \
    $::env(ECO_CLOCK_REPEATER_CELL) : [lindex $::env(CTS_BUF_LIST) 0]}]
  set repeater_prefix clock_repeater
} else {
  set repeater_cell [expr {[env_var_exists_and_non_empty ECO_REPEATER_CELL] ? \
    $::env(ECO_REPEATER_CELL) : "BUFx12f_ASAP7_75t_SL"}]
  # Name the slew pass's repeaters apart, since it can split a net that the closing pass split
  set repeater_prefix [expr {$eco_pass eq "slew" ? "slew_repeater" : "repeater"}]
}
set repeater_split [expr {[env_var_exists_and_non_empty ECO_REPEATER_SPLIT_PASSES]
  && $eco_pass in $::env(ECO_REPEATER_SPLIT_PASSES)}]
if {$repeater_clock && $eco_pass eq "slew"} {
  set repeater_prefix slew_clock_repeater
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

# Map the routed segments of a net as a graph of points every micron, with their lengths
# Points of two segments at the same place join, so that vias and junctions connect the layers.
proc repeater_route_graph {net} {
  set graph [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $graph
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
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
        set previous "$x0 $y0"
        for {set step 1} {$step <= $steps} {incr step} {
          set current "[expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]"
          set weight [expr {abs([lindex $current 0] - [lindex $previous 0]) + abs([lindex $current 1] - [lindex $previous 1])}]
          dict lappend graph $previous [list $current $weight]
          dict lappend graph $current [list $previous $weight]
          set previous $current
        }
      } elseif {![dict exists $graph [join $point]]} {
        dict set graph [join $point] {}
      }
      set last $point
    }
  }
  return $graph
}

# Give each point's distance along the route from the point nearest to a pin's center
proc repeater_route_distances {graph x y} {
  set start ""
  set nearest 0
  foreach point [dict keys $graph] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$start eq "" || $distance < $nearest} {
      set start $point
      set nearest $distance
    }
  }
  set distances [dict create $start 0]
  set pending [list [list 0 $start]]
  while {[llength $pending]} {
    set pending [lassign [lsort -integer -index 0 $pending] item]
    lassign $item distance point
    if {$distance > [dict get $distances $point]} {
      continue
    }
    foreach edge [dict get $graph $point] {
      lassign $edge next weight
      set through [expr {$distance + $weight}]
      if {![dict exists $distances $next] || $through < [dict get $distances $next]} {
        dict set distances $next $through
        lappend pending [list $through $next]
      }
    }
  }
  return $distances
}

# Map the routed segments of a net as a graph that joins every segment end lying on another segment
# A T-junction or a pin's stub meets a wire inside its run, where the micron steps of
# repeater_route_graph need not fall, so that graph can break into pieces. Nets of several loads
# use this one. The two-pin nets keep the older graph, on which the runs of record were made.
proc repeater_route_graph_joined {net} {
  set graph [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $graph
  }
  set segments {}
  set ends [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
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
      dict set ends [join $point] 1
      if {![dict exists $graph [join $point]]} {
        dict set graph [join $point] {}
      }
      if {[llength $last]} {
        lappend segments [concat $last $point]
      }
      set last $point
    }
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0} {
      continue
    }
    # Break the segment every micron and at every segment end on it
    set offsets [dict create 0 1 $length 1]
    for {set offset $::dbu} {$offset < $length} {incr offset $::dbu} {
      dict set offsets $offset 1
    }
    foreach end [dict keys $ends] {
      lassign $end x y
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        dict set offsets [expr {abs($x - $x0) + abs($y - $y0)}] 1
      }
    }
    set previous "$x0 $y0"
    set previous_offset 0
    foreach offset [lrange [lsort -integer [dict keys $offsets]] 1 end] {
      set current "[expr {$x0 + ($x1 - $x0) * $offset / $length}] [expr {$y0 + ($y1 - $y0) * $offset / $length}]"
      set weight [expr {$offset - $previous_offset}]
      dict lappend graph $previous [list $current $weight]
      dict lappend graph $current [list $previous $weight]
      set previous $current
      set previous_offset $offset
    }
  }
  return $graph
}

# Give each point's distance along the route from a pin's center and its parent toward that pin
proc repeater_route_tree {graph x y} {
  set start ""
  set nearest 0
  foreach point [dict keys $graph] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$start eq "" || $distance < $nearest} {
      set start $point
      set nearest $distance
    }
  }
  set distances [dict create $start 0]
  set parents [dict create $start ""]
  set pending [list [list 0 $start]]
  while {[llength $pending]} {
    set pending [lassign [lsort -integer -index 0 $pending] item]
    lassign $item distance point
    if {$distance > [dict get $distances $point]} {
      continue
    }
    foreach edge [dict get $graph $point] {
      lassign $edge next weight
      set through [expr {$distance + $weight}]
      if {![dict exists $distances $next] || $through < [dict get $distances $next]} {
        dict set distances $next $through
        dict set parents $next $point
        lappend pending [list $through $next]
      }
    }
  }
  return [list $distances $parents]
}

# Give the route point nearest to a box's center
proc repeater_nearest_point {distances box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach point [dict keys $distances] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Find each violating net's driver and single load
set violators [expr {$repeater_clock ? $repeater_clock_pins : [sizing_violators]}]

# Add the long two-pin hops of the failing setup paths, in the closing pass
# A hop whose wire alone takes more than ECO_REPEATER_WIRE_DELAY at the slow corner gains more from a
# repeater than the repeater costs. In run clean_checkout_5 read_data[17]'s path from the step table
# SRAM crossed the die in hops of 73 and 89 ps of wire, with 222 and 268 ps of slew at their loads.
if {!$repeater_clock && [env_var_exists_and_non_empty ECO_REPEATER_WIRE_DELAY]} {
  set hops 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"
          && $arrival - $previous > $::env(ECO_REPEATER_WIRE_DELAY)
          && [get_full_name $pin] ni $violators} {
        lappend violators [get_full_name $pin]
        incr hops
        puts [format "Route ECO: repeaters, %s is %.1f ps of wire from its driver on a path at %.1f ps" \
          [get_full_name $pin] [expr {$arrival - $previous}] [get_property $path slack]]
      }
      set previous [expr {[get_property $pin direction] eq "output" ? $arrival : ""}]
    }
  }
  puts "Route ECO: repeaters, $hops long hops on failing setup paths"
}
set candidates [dict create]
set repeater_seen [dict create]
set repeater_violating [dict create]
set split_candidates {}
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
  if {([$net getSigType] eq "CLOCK") != $repeater_clock} {
    continue
  }
  if {$repeater_clock || [llength $pin] == 0} {
    dict lappend repeater_violating [$net getName] $name
  } else {
    set violating_iterm [lindex [sta::sta_to_db_pin $pin] 0]
    dict lappend repeater_violating [$net getName] [[$violating_iterm getInst] getName]/[[$violating_iterm getMTerm] getName]
  }
  if {[dict exists $candidates [$net getName]] || [dict exists $repeater_seen [$net getName]]} {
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
  if {$repeater_split && [llength $drivers] == 1 && [llength $loads] > 1} {
    lappend split_candidates $net
    continue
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
if {![info exists ::repeater_points]} {
  set ::repeater_points [dict create]
}
dict for {name candidate} $candidates {
  lassign $candidate net driver load_box
  set driver_box [$driver getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
  set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
  # Take the free point that splits the route most evenly, if neither part is over 80% of it
  set graph [repeater_route_graph $net]
  set from_driver [repeater_route_distances $graph $driver_x $driver_y]
  set from_load [repeater_route_distances $graph $load_x $load_y]
  set span [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
  set best {}
  set best_gap 0
  set route_length 0
  dict for {point driver_distance} $from_driver {
    if {![dict exists $from_load $point]} {
      continue
    }
    set load_distance [dict get $from_load $point]
    set route_length [expr {max($route_length, $driver_distance + $load_distance)}]
    lassign $point x y
    if {[repeater_blocked $x $y]} {
      continue
    }
    set gap [expr {abs($driver_distance - $load_distance)}]
    if {![llength $best] || $gap < $best_gap} {
      set best $point
      set best_gap $gap
      set best_parts [list $driver_distance $load_distance]
    }
  }
  if {![llength $best] || max([lindex $best_parts 0], [lindex $best_parts 1]) > 0.8 * ([lindex $best_parts 0] + [lindex $best_parts 1])} {
    puts [format "Route ECO: repeaters, %s has no free point that splits its %.0f um route into parts of at least 20%% and stays" \
      $name [expr {$route_length / double($dbu)}]]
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
  puts [format "Route ECO: repeaters, %s (%s) at %.1f %.1f um on %s, %.0f um from driver to load, route split %.0f and %.0f um" \
    [$repeater getName] [$repeater_master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name \
    [expr {$span / double($dbu)}] [expr {[lindex $best_parts 0] / double($dbu)}] [expr {[lindex $best_parts 1] / double($dbu)}]]
  incr added
}
# Split each net of several loads on the route shared by its violating loads
# The repeater takes the point of that shared route, outside every block and macro, that best
# balances the wire before it against the longest wire behind it, and with it every load behind.
set split_added 0
foreach net $split_candidates {
  set name [$net getName]
  set driver ""
  set load_boxes [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      dict set load_boxes [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    dict set load_boxes [$bterm getName] [$bterm getBBox]
  }
  set driver_box [$driver getBBox]
  set graph [repeater_route_graph_joined $net]
  if {![dict size $graph]} {
    puts "Route ECO: repeaters, $name has no route and stays"
    continue
  }
  lassign [repeater_route_tree $graph [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
    [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]] distances parents
  # Trace each load's path back to the driver
  set violating_names [dict get $repeater_violating $name]
  set paths [dict create]
  set ends [dict create]
  set shared ""
  dict for {load_name load_box} $load_boxes {
    set point [repeater_nearest_point $distances $load_box]
    dict set ends $load_name $point
    set path [dict create]
    while {$point ne ""} {
      dict set path $point 1
      set point [dict get $parents $point]
    }
    dict set paths $load_name $path
    if {$load_name ni $violating_names} {
      continue
    }
    if {$shared eq ""} {
      set shared [dict keys $path]
    } else {
      set kept {}
      foreach point $shared {
        if {[dict exists $path $point]} {
          lappend kept $point
        }
      }
      set shared $kept
    }
  }
  if {$shared eq ""} {
    puts "Route ECO: repeaters, $name has no violating load on its route and stays"
    continue
  }
  # Take the free shared point with the best balance of wire before and behind
  set best ""
  foreach point $shared {
    if {[repeater_blocked {*}$point]} {
      continue
    }
    set before [dict get $distances $point]
    set behind 0
    set behind_loads {}
    dict for {load_name path} $paths {
      if {[dict exists $path $point]} {
        lappend behind_loads $load_name
        set behind [expr {max($behind, [dict get $distances [dict get $ends $load_name]] - $before)}]
      }
    }
    if {$before + $behind == 0 || max($before, $behind) > 0.8 * ($before + $behind)} {
      continue
    }
    if {$best eq "" || max($before, $behind) < $best_score} {
      set best $point
      set best_score [expr {max($before, $behind)}]
      set best_parts [list $before $behind]
      set best_loads $behind_loads
    }
  }
  if {$best eq ""} {
    puts "Route ECO: repeaters, $name has no free shared point that leaves each side at least 20% of the wire and stays"
    continue
  }
  set moved_ports {}
  foreach load_name $best_loads {
    if {[string first / $load_name] < 0} {
      lappend moved_ports $load_name
    }
  }
  if {[llength $best_loads] < [dict size $load_boxes] && [llength $moved_ports]} {
    puts "Route ECO: repeaters, $name would move the port [join $moved_ports] to a new net and stays"
    continue
  }
  lassign $best x y
  set repeater [odb::dbInst_create $block $repeater_master "${repeater_prefix}_[expr {$added + $split_added}]_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  set repeater_net [odb::dbNet_create $block "[$repeater getName]_net"]
  if {$repeater_clock} {
    $repeater_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $repeater_net setNonDefaultRule [$net getNonDefaultRule]
    }
  }
  if {[llength $best_loads] == [dict size $load_boxes]} {
    # Keep the net's name and ports on the repeater's output, as for a two-pin net
    $driver disconnect
    $driver connect $repeater_net
    [$repeater findITerm A] connect $repeater_net
    [$repeater findITerm Y] connect $net
  } else {
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    foreach load_name $best_loads {
      set iterm [$block findITerm $load_name]
      $iterm disconnect
      $iterm connect $repeater_net
    }
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  dict set ::repeater_points [$repeater getName] [list $x $y]
  puts [format "Route ECO: repeaters, %s (%s) at %.1f %.1f um on %s, %d of %d loads behind it, %d of them over the limit, %.0f um of route before it and up to %.0f um behind" \
    [$repeater getName] [$repeater_master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name \
    [llength $best_loads] [dict size $load_boxes] [llength $violating_names] \
    [expr {[lindex $best_parts 0] / double($dbu)}] [expr {[lindex $best_parts 1] / double($dbu)}]]
  incr split_added
}
if {$repeater_split} {
  puts "Route ECO: repeaters, $split_added added on [llength $split_candidates] [expr {$repeater_clock ? "clock" : "data"}] nets of several loads"
}
puts "Route ECO: repeaters, $added added on [dict size $candidates] two-pin [expr {$repeater_clock ? "clock" : "data"}] nets over the slew limit"
