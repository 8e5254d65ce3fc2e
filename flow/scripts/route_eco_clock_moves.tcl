# Route ECO clock moves

# Move late clock loads onto an earlier clock net of the same clock, on the routed level's extracted
# delays. Each move names a donor pin, whose net takes the loads, and the loads, either as pins or as
# every load of the nets that some pins are on. Where the donor is earlier than the loads need, a
# driver and delay buffers go ahead of the loads at the named location, up to the move's own count of
# delay buffers, until the registers are predicted ECO_CLOCK_MOVE_OFFSET ps after the mean. The caller
# has read the extracted parasitics and the SDC with propagated clocks. The route ECO then legalizes
# the new buffers and routes the changed nets.
#
# Each entry of the list acts only when its registers are late, and its moves stay only when the
# predicted arrivals show that they help (see below). The drivers that kept moves leave without loads
# are removed.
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
# they are on, to the clock buffer nearest to the given point. An early move puts up to its count of
# delay buffers ahead of each leaf buffer of the named registers that arrives more than early_by ps
# before the mean, until they are predicted within half a buffer of it. Each checks the counts that
# the list gives, since a rebuild renames the tree builder's buffers but keeps the registers' names.
# The resolution runs in a procedure of its own, since route_eco.tcl sources this file at the top
# level, where names such as input and output hold its database files.
proc move_resolve {clock_moves mean move_corner} {
  set resolved {}
  set index -1
  foreach move $clock_moves {
    incr index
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
            if {$passed == 0 && [dict exists $move or_levels]} {
              for {set level 0} {$level < [dict get $move or_levels]} {incr level} {
                set input [move_buffer_input [move_driver $input]]
              }
              puts "Clock moves: no buffer matching [dict get $move past] drives [move_pin_name $iterm], so it moves up [dict get $move or_levels] levels"
            } elseif {$passed == 0} {
              puts "Clock moves: no buffer matching [dict get $move past] drives [move_pin_name $iterm], so it stays"
              incr count
              continue
            } else {
              puts "Clock moves: [move_pin_name $iterm] moves past $passed buffers matching [dict get $move past]"
            }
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
        lappend resolved [dict create group $index donor $donor pins $pins]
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
        lappend resolved [dict create group $index donor [move_pin_name [move_buffer_input $leaf]] \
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
      set explicit [dict create group $index donor [move_pin_name $best] pins $loads at [dict get $move near]]
      if {[dict exists $move delays]} {
        dict set explicit delays [dict get $move delays]
      }
      lappend resolved $explicit
    } elseif {[dict exists $move early]} {
      set pattern [dict get $move early]
      set leaves [dict create]
      foreach pin [get_pins -quiet $pattern] {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend leaves [[move_driver $iterm] getName] [move_pin_name $iterm]
      }
      if {![dict size $leaves]} {
        error "Clock moves: no register clock pin matches $pattern"
      }
      set early_leaves 0
      dict for {leaf pins} $leaves {
        set input [move_buffer_input [[ord::get_db_block] findInst $leaf]]
        set registers [move_registers $input]
        set arrival [move_arrival $registers $move_corner]
        puts [format "Clock moves: leaf %s, %d registers at %.1f ps against a mean of %.1f ps" $leaf [llength $registers] $arrival $mean]
        if {$mean - $arrival > [dict get $move early_by]} {
          lappend resolved [dict create group $index delay_at [move_pin_name $input] registers $registers \
            routed $arrival delays [dict get $move delays]]
          incr early_leaves
        }
      }
      puts "Clock moves: $early_leaves of [dict size $leaves] leaf buffers of $pattern arrive more than [dict get $move early_by] ps before the mean"
    } else {
      dict set move group $index
      lappend resolved $move
    }
  }
  return $resolved
}
set list_moves $clock_moves
set clock_moves [move_resolve $list_moves $mean $move_corner]
if {[env_var_equals ECO_CLOCK_MOVES_RESOLVE_ONLY 1]} {
  foreach move $clock_moves {
    puts "Clock moves: resolved $move"
  }
  puts "Clock moves: resolved only, as ECO_CLOCK_MOVES_RESOLVE_ONLY asks"
  exit
}

# Gather the load pins of a resolved move
proc move_loads {move} {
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
  return $loads
}

# Give the worst slew at some pins at the loaded corners, and the pin
proc move_slew {pins} {
  sta::worst_slack_cmd max
  set worst 0.0
  set worst_pin ""
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  return [list $worst $worst_pin]
}

# Find the registers behind each list entry and their routed arrival
set groups [dict create]
foreach move $clock_moves {
  dict lappend groups [dict get $move group] $move
}
set group_registers [dict create]
set group_loads [dict create]
set routed [dict create]
dict for {index moves} $groups {
  set registers {}
  set load_pins {}
  foreach move $moves {
    if {[dict exists $move delay_at]} {
      lappend load_pins [dict get $move delay_at]
      lappend registers {*}[dict get $move registers]
      continue
    }
    foreach load [move_loads $move] {
      lappend load_pins [move_pin_name $load]
      lappend registers {*}[move_registers $load]
    }
  }
  if {![llength $registers]} {
    error "Clock moves: no register behind the loads of entry [expr {$index + 1}]"
  }
  dict set group_registers $index [lsort -unique $registers]
  dict set group_loads $index $load_pins
  dict set routed $index [move_arrival [dict get $group_registers $index] $move_corner]
}

# Predict arrivals from the routed ones and the change in placement estimates
# The STA times a moved net on its pins alone, without the wire that the donor net carries, and the
# first moves, judged that way, came out up to 100 ps later once routed (run top_eco_3). Each
# prediction therefore adds to the routed arrival the change that Steiner estimates of every net give
# between the start and now. The clock wires' estimates are scaled by ECO_CLOCK_MOVE_WIRE_SCALE.
set move_wire_scale [expr {[env_var_exists_and_non_empty ECO_CLOCK_MOVE_WIRE_SCALE] ? $::env(ECO_CLOCK_MOVE_WIRE_SCALE) : 1.0}]
set move_slew_limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_MOVE_SLEW] ? $::env(ECO_CLOCK_MOVE_SLEW) : 60.0}]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
regexp {set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} [read $handle] -> resistance capacitance
close $handle
set_wire_rc -clock -resistance [expr {$resistance * $move_wire_scale}] -capacitance [expr {$capacitance * $move_wire_scale}]
set estimate_start [clock seconds]
estimate_parasitics -placement
set mean_estimate [mean_clock_arrival clk $move_corner]
set estimated [dict create]
dict for {index registers} $group_registers {
  dict set estimated $index [move_arrival $registers $move_corner]
  puts [format "Clock moves: entry %d, %d registers, routed %.1f ps, estimated %.1f ps, mean %.1f ps routed, %.1f ps estimated" \
    [expr {$index + 1}] [llength $registers] [dict get $routed $index] [dict get $estimated $index] $mean $mean_estimate]
}
puts "Clock moves: estimates take [expr {[clock seconds] - $estimate_start}] s"

proc move_predict {index} {
  return [expr {[dict get $::routed $index] + [move_arrival [dict get $::group_registers $index] $::move_corner] \
    - [dict get $::estimated $index]}]
}
proc move_predicted_mean {} {
  return [expr {$::mean + [mean_clock_arrival clk $::move_corner] - $::mean_estimate}]
}

# Move one resolved move's loads, and grow its chain, keeping what it takes to undo it
proc move_apply {move index} {
  set donor_net [expr {[dict exists $move donor] ? [[move_iterm [dict get $move donor]] getNet] : ""}]
  set loads [move_loads $move]
  set undo {}
  foreach load $loads {
    lappend undo $load [$load getNet]
    $load disconnect
    $load connect $donor_net
  }
  set created {}
  # Delay an early leaf with buffers at its input, grown until its registers reach the mean
  if {[dict exists $move delay_at]} {
    set pin [dict get $move delay_at]
    set iterm [move_iterm $pin]
    lappend undo $iterm [$iterm getNet]
    set registers [dict get $move registers]
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    estimate_parasitics -placement
    set start_estimate [move_arrival $registers $::move_corner]
    set after [dict get $move routed]
    while {[llength $created] < [dict get $move delays] && $after < [move_predicted_mean] - 12.5} {
      estimate_parasitics -placement
      lappend created [get_full_name [insert_buffer -buffer_cell $::move_delay_cell -load_pins [get_pins $pin] \
        -location $location -buffer_name clock_move -net_name clock_move_clk]]
      estimate_parasitics -placement
      set after [expr {[dict get $move routed] + [move_arrival $registers $::move_corner] - $start_estimate}]
    }
    puts [format "Clock moves: %d delay buffers ahead of %s, %d registers predicted from %.1f ps to %.1f ps" \
      [llength $created] $pin [llength $registers] [dict get $move routed] $after]
  }
  if {[dict exists $move at]} {
    set location [dict get $move at]
    set load_pins [lmap load $loads {move_pin_name $load}]
    # Drive the loads from a buffer of their own, since the donor's driver is sized for its own net
    # The estimates are made again ahead of each insertion, which stops on a netlist changed since
    # the last ones (EST-0104).
    estimate_parasitics -placement
    set driver [get_full_name [insert_buffer -buffer_cell $::move_driver_cell -load_pins [get_pins $load_pins] \
      -location $location -buffer_name clock_move -net_name clock_move_clk]]
    lappend created $driver
    estimate_parasitics -placement
    set after [move_predict $index]
    set target [expr {[move_predicted_mean] + $::move_offset}]
    # Add the move's own count of delay buffers, or grow the chain to the target
    while {[dict exists $move delays] ? [llength $created] <= [dict get $move delays] : ([llength $created] < 10 && $after < $target - 12.5)} {
      estimate_parasitics -placement
      lappend created [get_full_name [insert_buffer -buffer_cell $::move_delay_cell -load_pins [get_pins $driver/A] \
        -location $location -buffer_name clock_move -net_name clock_move_clk]]
      estimate_parasitics -placement
      set after [move_predict $index]
      set target [expr {[move_predicted_mean] + $::move_offset}]
    }
    puts [format "Clock moves: %s and %d delay buffers ahead of the loads, predicted %.1f ps against %.1f ps" \
      $driver [expr {[llength $created] - 1}] $after $target]
  }
  return [list $undo $created $donor_net]
}

# Put a move's loads back and remove the buffers it added
proc move_undo {record} {
  lassign $record undo created donor_net
  foreach {load net} $undo {
    $load disconnect
    $load connect $net
  }
  set block [ord::get_db_block]
  foreach name [lreverse $created] {
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $donor_net} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Remove the drivers that a move left without loads, and the buffers ahead of them that then drive nothing
proc move_remove_dead {record} {
  lassign $record undo created donor_net
  set old_nets {}
  foreach {load net} $undo {
    if {$net ni $old_nets} {
      lappend old_nets $net
    }
  }
  set removed 0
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
        incr removed
        foreach input $inputs {
          if {$input ni $old_nets && $input ne $donor_net} {
            lappend old_nets $input
          }
        }
      }
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Make each list entry's moves, and keep them only where they help
# An entry acts when its registers are predicted later than the mean by more than its late_by. Its
# moves stay when they bring the registers earlier, but not earlier than late_by ahead of the mean,
# and leave the clock slew at the registers and the loads within ECO_CLOCK_MOVE_SLEW or no worse
# than before. On run clean_checkout_2's tree the moves, made without looking, took the variate word
# registers 60 ps ahead of the mean and put 214 ps of clock slew on the valid and ready registers.
# A chain with its own count of delay buffers is not judged on its arrival, since the estimates of
# the chain's net predicted the collector's registers 80 ps after the mean where, routed, they came
# within the port window (run top_eco_5).
set move_count 0
set kept 0
dict for {index moves} $groups {
  set entry [expr {$index + 1}]
  set list_move [lindex $list_moves $index]
  set direction [expr {[dict exists $list_move early] ? -1 : 1}]
  set late_by [expr {[dict exists $list_move late_by] ? [dict get $list_move late_by] :
    [dict exists $list_move early_by] ? [dict get $list_move early_by] : 0.0}]
  set registers [dict get $group_registers $index]
  set pins [concat $registers [dict get $group_loads $index]]
  set before [move_predict $index]
  set mean_before [move_predicted_mean]
  lassign [move_slew $pins] slew_before slew_pin_before
  if {$direction * ($before - $mean_before) <= $late_by} {
    puts [format "Clock moves: entry %d stays, its %d registers predicted at %.1f ps, %.1f ps after the mean of %.1f ps (within %.1f)" \
      $entry [llength $registers] $before [expr {$before - $mean_before}] $mean_before $late_by]
    continue
  }
  set records {}
  foreach move $moves {
    lappend records [move_apply $move $index]
  }
  estimate_parasitics -placement
  set after [move_predict $index]
  set mean_after [move_predicted_mean]
  lassign [move_slew $pins] slew_after slew_pin
  set message [format "%d registers predicted from %.1f ps to %.1f ps against a mean of %.1f ps then %.1f ps, clock slew from %.1f ps to %.1f ps at %s" \
    [llength $registers] $before $after $mean_before $mean_after $slew_before $slew_after $slew_pin]
  set counted 0
  foreach move $moves {
    if {[dict exists $move at] && [dict exists $move delays]} {
      set counted 1
    }
  }
  set earlier [expr {$counted || $direction * ($before - $after) > 2.0}]
  set ahead [expr {$direction * ($mean_after - $after) > $late_by}]
  if {$earlier && !$ahead && $slew_after <= max($move_slew_limit, $slew_before)} {
    set added 0
    foreach record $records {
      incr added [llength [lindex $record 1]]
      move_remove_dead $record
    }
    incr move_count $added
    incr kept
    puts "Clock moves: entry $entry kept, $message, $added buffers added"
  } else {
    foreach record [lreverse $records] {
      move_undo $record
    }
    estimate_parasitics -placement
    puts "Clock moves: entry $entry undone, $message"
  }
}
puts "Clock moves: $kept of [llength $list_moves] entries kept, $move_count buffers added"
source $::env(PLATFORM_DIR)/setRC.tcl
