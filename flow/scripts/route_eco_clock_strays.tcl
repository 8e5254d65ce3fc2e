# Route ECO stray clock pins

# A register that the tree builder left far from its leaf buffer sees a slow clock edge at the end
# of a long stub, while a leaf of the same tree may stand beside it. In run clean_checkout_5 the
# collector register gen_queue[1].read_slot[2] hung 60 um from its leaf, with 67.2 ps of clock
# slew at the slow corner and 62.1 ps at the typical one (limit 60), and a leaf of the same tree
# stood 8 um away, 22 ps earlier. The moves pass hands such a register to the nearest leaf net of
# the same tree whose driver arrives no later and at most ECO_CLOCK_STRAY_WINDOW ps earlier.
#
# stray_collect runs on the routed parasitics, before the clock moves replace them with estimates,
# and stray_apply after the moves. route_eco.tcl then routes the changed nets.

# Find the clock source of a net through buffers and inverters: a port or the first other cell
proc stray_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return "cell [$driver getName]"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# Note the slow register clock pins and the leaf nets with their drivers' routed arrival
proc stray_collect {} {
  set limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_STRAY_SLEW] ? $::env(ECO_CLOCK_STRAY_SLEW) : 55.0}]
  set strays [dict create]
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
      error "Clock strays: [get_full_name $pin] has no routed arrival or slew"
    }
    if {$slew > $limit} {
      dict set strays [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $slew $arrival]
    }
    if {![dict exists $leaves [$net getName]]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
          dict set leaves [$net getName] [get_property $driver arrival_max_rise]
        }
      }
    }
  }
  puts [format "Clock strays: %d register clock pins over %.1f ps of slew at the slow corner, %d leaf nets" \
    [dict size $strays] $limit [dict size $leaves]]
  return [list $strays $leaves]
}

# Hand each stray register to the nearest leaf net of its tree that arrives a little earlier
proc stray_apply {collected} {
  lassign $collected strays leaves
  set block [ord::get_db_block]
  set reach [expr {[env_var_exists_and_non_empty ECO_CLOCK_STRAY_REACH] ? $::env(ECO_CLOCK_STRAY_REACH) : 30.0}]
  set window [expr {[env_var_exists_and_non_empty ECO_CLOCK_STRAY_WINDOW] ? $::env(ECO_CLOCK_STRAY_WINDOW) : 30.0}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  dict for {name figures} $strays {
    lassign $figures slew arrival
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "Clock strays: no pin $name in the design"
    }
    set net [$iterm getNet]
    set root [stray_root $net]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    dict for {leaf leaf_arrival} $leaves {
      set leaf_net [$block findNet $leaf]
      if {$leaf_net eq "NULL" || $leaf_net eq $net || $leaf_arrival > $arrival || $leaf_arrival < $arrival - $window} {
        continue
      }
      set driver ""
      foreach other [$leaf_net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [llength [$leaf_net getITerms]] > 24} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} {
        continue
      }
      if {[stray_root $leaf_net] ne $root} {
        continue
      }
      set best $leaf_net
      set best_distance $distance
      set best_arrival $leaf_arrival
    }
    if {$best eq ""} {
      puts [format "Clock strays: %s (%.1f ps, %.1f ps) has no leaf of its tree within %.0f um and stays" \
        $name $slew $arrival $reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "Clock strays: %s (%.1f ps of slew, at %.1f ps) moves from %s to %s, %.1f um away, driver at %.1f ps" \
      $name $slew $arrival [$net getName] [$best getName] $best_distance $best_arrival]
  }
  puts "Clock strays: $moved of [dict size $strays] register clock pins moved"
}
