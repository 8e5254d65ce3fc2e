# Clock gate balance

# Bring the registers behind each clock gate to the mean arrival of the free registers of their
# clock. The tree builder balances the gated trees against the free one on its own estimates, and
# at the top it left the register file's access registers 120 ps after the mean and its surface read
# registers 118 ps before it (estimates after the tree, run top_route_3's placement). A gate that
# is early gets delay buffers ahead of its clock pin. A gate that is late takes its clock from
# higher up its chain of buffers.
set block [ord::get_db_block]
set ::balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::balance_tolerance 20.0

# Name the first clock gate above a register, or return "free"
proc register_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return free
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

# Group the registers of each clock by their gate
proc gate_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match fakeram* $master]} {
      set iterm [$inst findITerm clk]
    } else {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend groups [list [get_name $clocks] [register_gate $iterm]] [$inst getName]/[[$iterm getMTerm] getName]
  }
  return $groups
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Put one delay buffer ahead of a gate's clock pin
proc add_gate_delay {gate index} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set name balance_[string map {. _ \\ {} [ _ ] _} $gate]_$index
  set buffer [odb::dbInst_create $block $::balance_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Move a late gate's clock pin up its chain of buffers to the net whose arrival suits it best, and
# remove the buffers left without a load
proc advance_gate {gate late} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set start [get_property [get_pins $gate/CLK] arrival_max_rise]
  set best ""
  set best_error $late
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match htree_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
    set error [expr {abs($late - ($start - $arrival))}]
    if {$error < $best_error - 5.0} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    return 0
  }
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  # Remove the buffers that now drive nothing
  while {$old ne $best} {
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 0} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
  return 1
}

set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 5} {incr pass} {
  estimate_parasitics -placement
  set groups [gate_groups]
  set changed 0
  set worst 0.0
  foreach key [dict keys $groups] {
    lassign $key clock gate
    set free_key [list $clock free]
    if {$gate eq "free" || ![dict exists $groups $free_key]} {
      continue
    }
    set target [mean_arrival [dict get $groups $free_key]]
    set early [expr {$target - [mean_arrival [dict get $groups $key]]}]
    set worst [expr {max($worst, abs($early))}]
    if {abs($early) <= $::balance_tolerance || $pass == 5} {
      continue
    }
    puts [format "Clock gate balance: %s, %d registers, %.1f ps %s" $gate [llength [dict get $groups $key]] [expr {abs($early)}] [expr {$early > 0 ? "early" : "late"}]]
    # Add about one buffer's delay a pass to an early gate, so that the next pass measures it
    if {$early > 0} {
      add_gate_delay $gate $pass
      incr changed
    } elseif {[advance_gate $gate [expr {-$early}]]} {
      incr changed
    }
  }
  puts [format "Clock gate balance: pass %d, worst gate %.1f ps off its free registers, %d gates changed" $pass $worst $changed]
  if {$changed == 0} {
    break
  }
}
