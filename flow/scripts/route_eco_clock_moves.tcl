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

# Name the single input pin of a clock buffer
proc move_buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    error "Clock moves: [$inst getName] ($master) is not a buffer, so its loads cannot move up"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "Clock moves: buffer [$inst getName] has no input pin"
}

# Find the driver of the net that a pin is on
proc move_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "Clock moves: the net of [move_pin_name $iterm] has no driving cell"
}

# Tell whether a clock pin sees the clock port through buffers and inverters alone
proc move_ungated {iterm} {
  for {set level 0} {$level < 64} {incr level} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set iterm [move_buffer_input_any $driver]
  }
  return 0
}

# Name the single input pin of a buffer or inverter
proc move_buffer_input_any {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "Clock moves: [$inst getName] has no input pin"
}

# Check a count that the move expects
proc move_expect {move key found what} {
  if {[dict exists $move $key] && [dict get $move $key] != $found} {
    error "Clock moves: found $found $what where the list expects [dict get $move $key]"
  }
}

# Resolve the moves that name registers or clock gates into donors and loads
# An up move hands each pin to the net ahead of its buffer, as many buffers ahead as its levels say,
# or ahead of every buffer in a row whose name matches its past pattern. A leaves move does so for
# every buffer of a clock gate's tree that drives registers. A late move takes the leaf buffers of
# the named registers that arrive more than late_by ps after the mean, with every load of the nets
# they are on, to the clock buffer nearest to the given point. Each checks the counts that the list
# gives, since a rebuild renames the tree builder's buffers but keeps the registers' names.
# The resolution runs in a procedure of its own, since route_eco.tcl sources this file at the top
# level, where names such as input and output hold its database files.
proc move_resolve {clock_moves mean move_corner} {
  set resolved {}
  foreach move $clock_moves {
    if {[dict exists $move up]} {
      set groups [dict create]
      set count 0
      set levels [expr {[dict exists $move levels] ? [dict get $move levels] : 1}]
      foreach pattern [dict get $move up] {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
          error "Clock moves: no pin matches $pattern"
        }
        foreach pin $pins {
          set iterm [sta::sta_to_db_pin $pin]
          set input $iterm
          if {[dict exists $move past]} {
            set passed 0
            while {[string match [dict get $move past] [[move_driver $input] getName]]} {
              set input [move_buffer_input [move_driver $input]]
              incr passed
            }
            if {$passed == 0} {
              puts "Clock moves: no buffer matching [dict get $move past] drives [move_pin_name $iterm], so it stays"
              incr count
              continue
            }
            puts "Clock moves: [move_pin_name $iterm] moves past $passed buffers matching [dict get $move past]"
          } else {
            for {set level 0} {$level < $levels} {incr level} {
              set input [move_buffer_input [move_driver $input]]
            }
          }
          dict lappend groups [move_pin_name $input] [move_pin_name $iterm]
          incr count
        }
      }
      move_expect $move expect_pins $count "pins to move up"
      dict for {donor pins} $groups {
        lappend resolved [dict create donor $donor pins $pins]
      }
      puts "Clock moves: $count pins move up to [dict size $groups] nets"
    } elseif {[dict exists $move leaves_of]} {
      set root [move_iterm [dict get $move leaves_of]]
      set pending [list [$root getNet]]
      set leaves {}
      set registers 0
      while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[[$inst getMaster] isSequential]} {
            incr registers
            set driver [move_driver $load]
            if {$driver ni $leaves} {
              lappend leaves $driver
            }
          } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
              }
            }
          }
        }
      }
      move_expect $move expect_registers $registers "registers behind [dict get $move leaves_of]"
      foreach leaf $leaves {
        if {[$leaf getName] eq [[$root getInst] getName]} {
          error "Clock moves: [dict get $move leaves_of] drives registers directly"
        }
        set output [lindex [lmap iterm [$leaf getITerms] {
          if {![$iterm isOutputSignal]} continue
          set iterm
        }] 0]
        lappend resolved [dict create donor [move_pin_name [move_buffer_input $leaf]] \
          nets_of [list [move_pin_name $output]]]
      }
      puts "Clock moves: [llength $leaves] leaf buffers behind [dict get $move leaves_of], $registers registers"
    } elseif {[dict exists $move late]} {
      set pattern [dict get $move late]
      set leaves [dict create]
      foreach pin [get_pins -quiet $pattern] {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend leaves [[move_driver $iterm] getName] [move_pin_name $iterm]
      }
      if {![dict size $leaves]} {
        error "Clock moves: no register clock pin matches $pattern"
      }
      set late_nets {}
      set late_registers 0
      dict for {leaf pins} $leaves {
        if {[move_arrival $pins $move_corner] > $mean + [dict get $move late_by]} {
          set input [move_buffer_input [[ord::get_db_block] findInst $leaf]]
          if {[$input getNet] ni $late_nets} {
            lappend late_nets [$input getNet]
          }
          incr late_registers [llength $pins]
        }
      }
      if {![llength $late_nets]} {
        puts "Clock moves: no leaf buffer of $pattern arrives more than [dict get $move late_by] ps after the mean"
        continue
      }
      # Keep the nets nearest the root, since a net whose driver sits on another late net moves with it
      set top_nets {}
      foreach net $late_nets {
        set driver_input [move_buffer_input [move_driver [lindex [lmap iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set iterm
        }] 0]]]
        if {[$driver_input getNet] ni $late_nets} {
          lappend top_nets $net
        }
      }
      set late_nets $top_nets
      # Take the nearest buffer of the clk tree that is not on the late nets as the donor
      # The H-tree's buffers are left out, since their taps are trimmed to each other.
      lassign [dict get $move near] near_x near_y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set candidates {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match htree_* [$inst getName]]} {
          continue
        }
        set input [move_buffer_input $inst]
        if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK" || [$input getNet] in $late_nets} {
          continue
        }
        if {![move_ungated $input]} {
          continue
        }
        lassign [$inst getLocation] x y
        lappend candidates [list [expr {abs($x / double($dbu) - $near_x) + abs($y / double($dbu) - $near_y)}] $input]
      }
      set best ""
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate best_distance input
        if {![catch {move_arrival [list [move_pin_name $input]] $move_corner}]} {
          set best $input
          break
        }
      }
      if {$best eq ""} {
        error "Clock moves: no buffer of the clk tree near [dict get $move near]"
      }
      set loads {}
      foreach net $late_nets {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [move_pin_name $load]
          }
        }
      }
      # Fail where a load would carry registers that the move does not name
      foreach load $loads {
        foreach register [move_registers [move_iterm $load]] {
          if {![string match $pattern $register]} {
            error "Clock moves: $load also clocks $register, which $pattern does not name"
          }
        }
      }
      puts [format "Clock moves: %d late leaf buffers of %s (%d registers) on %d nets, donor %s at %.1f um from the point" \
        [llength $loads] $pattern $late_registers [llength $late_nets] [move_pin_name $best] $best_distance]
      set explicit [dict create donor [move_pin_name $best] pins $loads at [dict get $move near]]
      if {[dict exists $move delays]} {
        dict set explicit delays [dict get $move delays]
      }
      lappend resolved $explicit
    } else {
      lappend resolved $move
    }
  }
  return $resolved
}
set resolved [move_resolve $clock_moves $mean $move_corner]
set clock_moves $resolved
if {[env_var_equals ECO_CLOCK_MOVES_RESOLVE_ONLY 1]} {
  foreach move $clock_moves {
    puts "Clock moves: resolved $move"
  }
  puts "Clock moves: resolved only, as ECO_CLOCK_MOVES_RESOLVE_ONLY asks"
  exit
}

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

  # Remove the drivers left without loads, and the buffers ahead of them that then drive nothing
  while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    set left 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr left
      }
    }
    if {$left == 0 && ![llength [$net getBTerms]]} {
      foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend inputs [$iterm getNet]
          }
        }
        puts "Clock moves: [$driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $driver
        foreach input $inputs {
          if {$input ni $old_nets && $input ne $donor_net} {
            lappend old_nets $input
          }
        }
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
