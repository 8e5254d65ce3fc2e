# Route ECO clock moves

# Move late clock loads onto an earlier clock net of the same clock, on the routed level's extracted
# delays. Each move names a donor pin, whose net takes the loads, and the loads, either as pins or as
# every load of the nets that some pins are on. The drivers left without loads are removed. Where the
# donor is earlier than the loads need, a driver and delay buffers go ahead of the loads at the named
# location. The chain grows until the registers behind the loads arrive ECO_CLOCK_MOVE_OFFSET ps after
# the level's mean clock arrival at the slow corner, or has the move's own count of delay buffers.
# The caller has read the extracted parasitics and the SDC with propagated clocks. The route ECO then
# legalizes the new buffers and routes the changed nets.
#
# The STA times a moved net on its pins alone, without the wire that the donor net carried, so a
# chain grown to the target comes out late once routed. In run top_eco_3's first try, one aimed at
# 456.8 ps at the slow corner and arrived near 560 ps. A move that adds a chain therefore gives its
# count from a routed measurement.
set block [ord::get_db_block]
set move_corner [lindex $::env(CORNERS) 0]
set move_offset [expr {[env_var_exists_and_non_empty ECO_CLOCK_MOVE_OFFSET] ? $::env(ECO_CLOCK_MOVE_OFFSET) : 10.0}]
set move_driver_cell [expr {[env_var_exists_and_non_empty ECO_CLOCK_MOVE_DRIVER] ? $::env(ECO_CLOCK_MOVE_DRIVER) : "BUFx12_ASAP7_75t_SL"}]
set move_delay_cell [expr {[env_var_exists_and_non_empty ECO_CLOCK_MOVE_DELAY] ? $::env(ECO_CLOCK_MOVE_DELAY) : "BUFx4_ASAP7_75t_L"}]
source $::env(ECO_CLOCK_MOVES)

proc move_iterm {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "Clock moves: no pin $pin in the design"
  }
  return $iterm
}

proc move_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Collect the register clock pins behind a clock pin, through buffers, inverters and clock gates
proc move_registers {iterm} {
  set found {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set inst [$current getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pending $load
          }
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found [move_pin_name $current]
    }
  }
  return $found
}

# Average the clock arrival of pins at one corner, midway between early and late as sign-off takes it
proc move_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
      error "Clock moves: no arrival of clk at $name at the $corner corner"
    }
    set total [expr {$total + [dict get $times clk $corner]}]
    incr count
  }
  return [expr {[sta::time_sta_ui [expr {$total / $count}]]}]
}

set mean [mean_clock_arrival clk $move_corner]
puts [format "Clock moves: mean clock arrival %.1f ps at the %s corner" $mean $move_corner]
set move_count 0
foreach move $clock_moves {
  set donor_iterm [move_iterm [dict get $move donor]]
  set donor_net [$donor_iterm getNet]

  # Gather the loads
  set loads {}
  if {[dict exists $move pins]} {
    foreach pin [dict get $move pins] {
      lappend loads [move_iterm $pin]
    }
  }
  if {[dict exists $move nets_of]} {
    foreach pin [dict get $move nets_of] {
      foreach load [[[move_iterm $pin] getNet] getITerms] {
        if {[$load isInputSignal] && $load ni $loads} {
          lappend loads $load
        }
      }
    }
  }
  set load_pins [lmap load $loads {move_pin_name $load}]
  set registers {}
  foreach load $loads {
    lappend registers {*}[move_registers $load]
  }
  if {![llength $registers]} {
    error "Clock moves: no register behind [join $load_pins {, }]"
  }
  set before [move_arrival $registers $move_corner]
  set target [expr {$mean + $move_offset}]
  set load_before [move_arrival $load_pins $move_corner]
  puts [format "Clock moves: %d loads onto %s, %d registers at %.1f ps, target %.1f ps" \
    [llength $loads] [$donor_net getName] [llength $registers] $before $target]

  # Move the loads onto the donor net
  set old_nets {}
  foreach load $loads {
    set net [$load getNet]
    if {$net ni $old_nets} {
      lappend old_nets $net
    }
    $load disconnect
    $load connect $donor_net
  }

  # Remove the drivers left without loads
  foreach net $old_nets {
    set left 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr left
      }
    }
    if {$left == 0} {
      foreach driver $drivers {
        puts "Clock moves: [$driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
    }
  }

  # Add a driver, then delay buffers ahead of it, until the registers reach the target
  set after [move_arrival $registers $move_corner]
  if {[dict exists $move at] && ([dict exists $move delays] || $after < $target - 12.5)} {
    set location [dict get $move at]
    set driver [get_full_name [insert_buffer -buffer_cell $move_driver_cell -load_pins [get_pins $load_pins] \
      -location $location -buffer_name clock_move -net_name clock_move_clk]]
    set after [move_arrival $registers $move_corner]
    set added 1
    set limit [expr {[dict exists $move delays] ? [dict get $move delays] + 1 : 10}]
    while {$added < $limit && ([dict exists $move delays] || $after < $target - 12.5)} {
      insert_buffer -buffer_cell $move_delay_cell -load_pins [get_pins $driver/A] -location $location \
        -buffer_name clock_move -net_name clock_move_clk
      set after [move_arrival $registers $move_corner]
      incr added
    }
    incr move_count $added
    puts [format "Clock moves: %s and %d delay buffers ahead of the loads" $driver [expr {$added - 1}]]
  }
  puts [format "Clock moves: registers from %.1f ps to %.1f ps, loads from %.1f ps to %.1f ps, unrouted" \
    $before $after $load_before [move_arrival $load_pins $move_corner]]
}
puts "Clock moves: $move_count buffers added"
