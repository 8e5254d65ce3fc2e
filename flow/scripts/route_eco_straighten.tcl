# Route ECO buffer chain straightening

# Place the buffers of each detoured chain of two-pin data nets evenly on the straight line from the
# chain's driver to its load. route_eco.tcl sources this in its moves pass, then legalizes the moved
# buffers and routes their nets again, so that the repair pass times the straightened route.
#
# The repair before routing puts its buffers on Steiner points over the partitions, and legalization
# moves each to the nearest channel at its own height, so a chain across the surface zigzags up and
# down the channel. In run clean_checkout_3, step table read data bit 17 ran from the east band over
# four buffers at 41, 165, 117 and 7 um in the surface's east channel and the south channel to the
# register file, about 600 um of wire for 137 um between its ends, and failed setup by 76.3 ps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set straighten_ratio [expr {[env_var_exists_and_non_empty ECO_STRAIGHTEN_RATIO] ? $::env(ECO_STRAIGHTEN_RATIO) : 1.25}]
set straighten_gain [expr {([env_var_exists_and_non_empty ECO_STRAIGHTEN_GAIN] ? $::env(ECO_STRAIGHTEN_GAIN) : 40) * $dbu}]

# Collect the boxes where no cell can stand
set straighten_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend straighten_blocked [$inst getBBox]
  }
}

# Give the center of a pin or port
proc straighten_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the single driver and single load of a data net, or nothing
proc straighten_ends {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 1} {
    return {}
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    return {}
  }
  return [list [lindex $drivers 0] [lindex $loads 0]]
}

# Tell whether a buffer may move: a plain data buffer, not at a port, not a hold or clock buffer
proc straighten_movable {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match BUF* $master] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  foreach pattern {input* output* port_buffer* scan_out_buffer* hold* repeater_* clock_move* htree_*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Find the input and output pins of a buffer
proc straighten_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list $input $output]
}

# Tell the buffer that a chain continues through, or nothing
proc straighten_next {iterm} {
  if {[string match *dbBTerm $iterm] || ![straighten_movable [$iterm getInst]]} {
    return ""
  }
  lassign [straighten_pins [$iterm getInst]] input output
  if {$input eq "" || $output eq "" || ![llength [straighten_ends [$output getNet]]]} {
    return ""
  }
  return [$iterm getInst]
}

# Move a point off the partitions and macros to the nearer side along the chain's main direction
proc straighten_free {x y horizontal} {
  foreach box $::straighten_blocked {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {$horizontal} {
        set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $::dbu : [$box xMax] + $::dbu}]
      } else {
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $::dbu : [$box yMax] + $::dbu}]
      }
    }
  }
  return [list $x $y]
}

# Walk every chain from its first buffer
set chains 0
set moved 0
set length_before 0
set length_after 0
foreach chain_start [$block getInsts] {
  if {![straighten_movable $chain_start]} {
    continue
  }
  lassign [straighten_pins $chain_start] chain_input chain_output
  if {$chain_input eq "" || $chain_output eq ""} {
    continue
  }
  set in_ends [straighten_ends [$chain_input getNet]]
  if {![llength $in_ends]} {
    continue
  }
  # Start only at a buffer whose driver is not itself a link of the chain
  set chain_driver [lindex $in_ends 0]
  if {![string match *dbBTerm $chain_driver] && [straighten_movable [$chain_driver getInst]]} {
    lassign [straighten_pins [$chain_driver getInst]] driver_input driver_output
    if {$driver_input ne "" && [llength [straighten_ends [$driver_input getNet]]]} {
      continue
    }
  }
  set buffers {}
  set current $chain_start
  while {$current ne "" && [llength $buffers] < 64} {
    lappend buffers $current
    lassign [straighten_pins $current] current_input current_output
    set out_ends [straighten_ends [$current_output getNet]]
    if {![llength $out_ends]} {
      set buffers {}
      break
    }
    set chain_load [lindex $out_ends 1]
    set current [straighten_next $chain_load]
  }
  if {![llength $buffers]} {
    continue
  }

  # Measure the chain against the straight line between its ends
  set points [list [straighten_center $chain_driver]]
  foreach buffer $buffers {
    lappend points [straighten_center [lindex [straighten_pins $buffer] 0]]
  }
  lappend points [straighten_center $chain_load]
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  lassign [lindex $points 0] start_x start_y
  lassign [lindex $points end] end_x end_y
  set direct [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  if {$length <= $straighten_ratio * $direct || $length - $direct <= $straighten_gain} {
    continue
  }

  # Space the buffers evenly on the line
  set horizontal [expr {abs($end_x - $start_x) >= abs($end_y - $start_y)}]
  set count [llength $buffers]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 1.0) / ($count + 1)}]
    lassign [straighten_free [expr {round($start_x + ($end_x - $start_x) * $fraction)}] \
      [expr {round($start_y + ($end_y - $start_y) * $fraction)}] $horizontal] x y
    [lindex $buffers $index] setLocation $x $y
  }
  incr chains
  incr moved $count
  incr length_before $length
  incr length_after $direct
  puts [format "Route ECO: straighten, %d buffers from %s, %.0f um of chain for %.0f um between its ends" \
    $count [[lindex $buffers 0] getName] [expr {$length / double($dbu)}] [expr {$direct / double($dbu)}]]
}
puts [format "Route ECO: straighten, %d chains, %d buffers moved, %.0f um of chain for %.0f um between the ends" \
  $chains $moved [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
