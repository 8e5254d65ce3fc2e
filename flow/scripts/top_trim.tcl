# Top clock trim

# Align the mean register arrival of the surface and of the top's own registers with that of the
# lanes, by delay buffers ahead of the surface tap and of each band branch. A partition's register
# arrival is its tap's arrival plus the mean insertion inside it, which its views record.
set block [ord::get_db_block]
set db [ord::get_db]
set ::trim_master [$db findMaster BUFx4_ASAP7_75t_L]
set tolerance 8.0

# Read the mean register insertion of a partition at the slow corner
proc partition_insertion {level} {
  set path [file join $::env(BUILD_DIR) $level results asap7 $level base $::env(PARTITION_VIEWS) ${level}_clock_slow.txt]
  set handle [open $path]
  set figures [read $handle]
  close $handle
  if {![regexp {slow_mean_ps ([0-9.]+)} $figures -> mean]} {
    error "Clock trim: no slow mean insertion in $path"
  }
  return $mean
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "Clock trim: no clock arrival at $name"
  }
  return $arrival
}

# Tell whether a clock net lies below a branch net, through buffers only
proc on_branch {net branch} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $branch} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Mean arrival at the top's own flops on one band branch
proc branch_arrival {side} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![on_branch [[$inst findITerm CLK] getNet] htree_band_${side}_clk]} {
      continue
    }
    set total [expr {$total + [pin_arrival [$inst getName]/CLK]}]
    incr count
  }
  if {$count == 0} {
    error "Clock trim: no flops on the $side band branch"
  }
  return [expr {$total / $count}]
}

# Put one delay buffer ahead of a buffer's input
proc add_trim_buffer {target index} {
  set block [ord::get_db_block]
  set inst [$block findInst $target]
  set input [$inst findITerm A]
  set net [$input getNet]
  set name ${target}_trim_$index
  set trim [odb::dbInst_create $block $::trim_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$trim findITerm A] connect $net
  [$trim findITerm Y] connect $output
  $input disconnect
  $input connect $output
  lassign [$inst getLocation] x y
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
}

# Release the scripted buffers while the trim rewires them
unset_dont_touch [get_cells htree_*]
set_propagated_clock [all_clocks]
set ::lane_insertion [partition_insertion mcs_lane]
set surface_insertion [partition_insertion mcs_surface]

proc lane_target {} {
  set total 0.0
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set total [expr {$total + [pin_arrival $lane/clk]}]
  }
  return [expr {$total / 4 + $::lane_insertion}]
}

# Take the last delay buffer out again
proc remove_trim_buffer {target index} {
  set block [ord::get_db_block]
  set trim [$block findInst ${target}_trim_$index]
  set net [[$trim findITerm A] getNet]
  set output [[$trim findITerm Y] getNet]
  set input [[$block findInst $target] findITerm A]
  $input disconnect
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
  $input connect $net
}

# Trim each branch in turn until it reaches the lanes' mean
# A buffer that leaves the branch further off than before is taken out again.
foreach {branch target_buffer} {surface htree_surface_tap west htree_band_west east htree_band_east} {
  set previous ""
  for {set index 0} {$index < 24} {incr index} {
    estimate_parasitics -placement
    set target [lane_target]
    if {$branch eq "surface"} {
      set arrival [expr {[pin_arrival u_surface/clk] + $surface_insertion}]
    } else {
      set arrival [branch_arrival $branch]
    }
    set early [expr {$target - $arrival}]
    puts [format "Clock trim: %s registers at %.1f ps, lanes at %.1f ps, %d buffers" $branch $arrival $target $index]
    if {$previous ne "" && abs($early) > abs($previous)} {
      remove_trim_buffer $target_buffer [expr {$index - 1}]
      estimate_parasitics -placement
      puts [format "Clock trim: %s buffer %d taken out again, %.1f ps early" $branch $index $previous]
      set early $previous
      break
    }
    if {$early < $tolerance} {
      break
    }
    add_trim_buffer $target_buffer $index
    set previous $early
  }
  if {$early < -$tolerance} {
    puts [format "Clock trim: %s registers arrive %.1f ps after the lanes' and are left so" $branch [expr {-$early}]]
  }
}
set_dont_touch [get_cells htree_*]
