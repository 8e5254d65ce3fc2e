# Route ECO port chains

# Lay the buffer chains of failing output ports again along the shortest path through the channels.
# route_eco.tcl sources this in its ports pass, after the hold pass, and then legalizes the buffers
# and routes their nets again. A chain is the run of single-load buffers that ends at the port. The
# path runs from the chain's source pin to the port on a grid of ECO_PORT_CHAIN_GRID um that avoids
# every block and macro and keeps ECO_PORT_CHAIN_CLEARANCE um from them where it can. The first
# buffer goes 10 um along it and the others to even steps of the rest. A chain whose route is less
# than ECO_PORT_CHAIN_GAIN longer than the path stays.
#
# The placer and the repair before routing put these buffers where the Steiner tree over the
# partitions pointed, and legalization moved them off. In run top_slew_1, u_lane1/scan_out[3] ran
# 348 um of route to scan_out[7] round the die's south-east corner, where the channels give 230 um,
# and the port missed its functional budget by 23.8 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([expr {[env_var_exists_and_non_empty ECO_PORT_CHAIN_GRID] ? $::env(ECO_PORT_CHAIN_GRID) : 2}] * $dbu)}]
set gain [expr {[env_var_exists_and_non_empty ECO_PORT_CHAIN_GAIN] ? $::env(ECO_PORT_CHAIN_GAIN) : 0.2}]
set first_distance [expr {round(10 * $dbu)}]

# Collect the boxes where no cell can stand
set port_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend port_blocked [$inst getBBox]
  }
}
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin]) / $grid}]
set rows [expr {([$core yMax] - [$core yMin]) / $grid}]

# Mark the grid cells whose center lies in a block or a macro
set free [dict create]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[$core xMin] + $column * $grid + $grid / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + $row * $grid + $grid / 2}]
    set open 1
    foreach box $port_blocked {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set open 0
        break
      }
    }
    if {$open} {
      dict set free "$column $row" 1
    }
  }
}
puts "Route ECO: port chains, [dict size $free] of [expr {$columns * $rows}] grid cells of [expr {$grid / double($dbu)}] um are free"

# Give the free grid cell nearest to a point
proc port_cell {x y} {
  set column [expr {min($::columns - 1, max(0, ($x - [$::core xMin]) / $::grid))}]
  set row [expr {min($::rows - 1, max(0, ($y - [$::core yMin]) / $::grid))}]
  set best ""
  set best_distance 0
  for {set reach 0} {$reach < 40 && $best eq ""} {incr reach} {
    for {set dc -$reach} {$dc <= $reach} {incr dc} {
      for {set dr -$reach} {$dr <= $reach} {incr dr} {
        set cell "[expr {$column + $dc}] [expr {$row + $dr}]"
        if {[dict exists $::free $cell] && ($best eq "" || abs($dc) + abs($dr) < $best_distance)} {
          set best $cell
          set best_distance [expr {abs($dc) + abs($dr)}]
        }
      }
    }
  }
  return $best
}

# Give each free grid cell its distance in cells from the nearest block, macro or core edge
set clearance [dict create]
set queue {}
for {set column -1} {$column <= $columns} {incr column} {
  for {set row -1} {$row <= $rows} {incr row} {
    if {![dict exists $free "$column $row"]} {
      dict set clearance "$column $row" 0
      lappend queue "$column $row"
    }
  }
}
set head 0
while {$head < [llength $queue]} {
  set cell [lindex $queue $head]
  incr head
  lassign $cell column row
  foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
    set next "[expr {$column + $dc}] [expr {$row + $dr}]"
    if {[dict exists $free $next] && ![dict exists $clearance $next]} {
      dict set clearance $next [expr {[dict get $clearance $cell] + 1}]
      lappend queue $next
    }
  }
}

# Find the cheapest path of free grid cells between two cells
# A step costs more within ECO_PORT_CHAIN_CLEARANCE um of a block, so that the path keeps to the
# middle of a channel, away from the partitions' pin rows and halos, where a buffer's pins are
# hardest to reach.
set clearance_cells [expr {max(1, round([expr {[env_var_exists_and_non_empty ECO_PORT_CHAIN_CLEARANCE] ? \
  $::env(ECO_PORT_CHAIN_CLEARANCE) : 6}] * $dbu / double($grid)))}]
proc port_path {from to} {
  set costs [dict create $from 0]
  set parents [dict create $from ""]
  set buckets [dict create 0 [list $from]]
  set cost 0
  set highest 0
  while {$cost <= $highest} {
    if {![dict exists $buckets $cost] || ![llength [dict get $buckets $cost]]} {
      incr cost
      continue
    }
    set cells [dict get $buckets $cost]
    set cell [lindex $cells end]
    dict set buckets $cost [lrange $cells 0 end-1]
    if {[dict get $costs $cell] < $cost} {
      continue
    }
    if {$cell eq $to} {
      break
    }
    lassign $cell column row
    foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$column + $dc}] [expr {$row + $dr}]"
      if {![dict exists $::free $next]} {
        continue
      }
      set step [expr {[dict get $::clearance $next] < $::clearance_cells ? 4 : 1}]
      set through [expr {$cost + $step}]
      if {![dict exists $costs $next] || $through < [dict get $costs $next]} {
        dict set costs $next $through
        dict set parents $next $cell
        dict lappend buckets $through $next
        set highest [expr {max($highest, $through)}]
      }
    }
  }
  if {![dict exists $parents $to]} {
    return {}
  }
  set path {}
  for {set cell $to} {$cell ne ""} {set cell [dict get $parents $cell]} {
    set path [linsert $path 0 $cell]
  }
  return $path
}

# Give a net's routed length
proc port_route_length {net} {
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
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
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

# Give a pin's center
proc port_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace each failing output port's chain of single-load buffers
set moved 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  set port_name [get_full_name [get_property $path endpoint]]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set buffers {}
  set nets [list $net]
  set length [port_route_length $net]
  while {1} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {[llength $drivers] != 1 || $loads != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      break
    }
    set input [$inst findITerm A]
    set buffers [linsert $buffers 0 $inst]
    set net [$input getNet]
    lappend nets $net
    set length [expr {$length + [port_route_length $net]}]
  }
  # Take the driver of the chain's first net as its source
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  if {![llength $buffers] || $source eq ""} {
    puts "Route ECO: port chains, $port_name has no buffer chain and stays"
    continue
  }
  lassign [port_center $source] source_x source_y
  lassign [port_center $bterm] port_x port_y
  set cells [port_path [port_cell $source_x $source_y] [port_cell $port_x $port_y]]
  if {![llength $cells]} {
    puts "Route ECO: port chains, $port_name has no free path from [[$source getInst] getName] and stays"
    continue
  }
  set path_length [expr {([llength $cells] - 1) * $grid}]
  puts [format "Route ECO: port chains, %s at %.1f ps, %d buffers from %s/%s, %.0f um of route, %.0f um of free path" \
    $port_name [get_property $path slack] [llength $buffers] [[$source getInst] getName] \
    [[$source getMTerm] getName] [expr {$length / double($dbu)}] [expr {$path_length / double($dbu)}]]
  if {$length < (1 + $gain) * $path_length} {
    puts "Route ECO: port chains, $port_name stays, its route is within [expr {round($gain * 100)}]% of the path"
    continue
  }
  # Put the first buffer beside the source and the others at even steps along the rest of the path
  # A partition's output pin carries the wire inside the partition as load alone, so its driver sees
  # only a short stub here, as the placer left it.
  set first [expr {min([llength $cells] - 1, round($first_distance / double($grid)))}]
  set steps [llength $buffers]
  set index 0
  foreach inst $buffers {
    set cell_index [expr {$first + round(double($index) * ([llength $cells] - 1 - $first) / $steps)}]
    incr index
    lassign [lindex $cells $cell_index] column row
    set x [expr {[$core xMin] + $column * $grid + $grid / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[$core yMin] + $row * $grid + $grid / 2}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::repeater_points [$inst getName] [list $x $y]
    puts [format "Route ECO: port chains, %s from %.1f %.1f to %.1f %.1f um" [$inst getName] \
      [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr moved
  }
}
puts "Route ECO: port chains, $moved buffers moved"
