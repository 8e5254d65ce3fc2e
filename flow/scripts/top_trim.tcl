# Top clock trim

# Align the mean register arrival of the top's own registers and of the surface with that of the
# lanes, by delay buffers ahead of the tree builder's root or the H-tree's root, and ahead of the
# surface tap. A partition's register arrival is its tap's arrival plus the mean insertion inside
# it, which its views record.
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

# Mean arrival at the top's own registers on clk
proc top_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set pin [$inst getName]/CLK
    } elseif {[string match fakeram* $master]} {
      set pin [$inst getName]/clk
    } else {
      continue
    }
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
      continue
    }
    set total [expr {$total + [pin_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "Clock trim: no top registers on clk"
  }
  return [expr {$total / $count}]
}

# Name the tree builder's root buffers on the clk pin's net
proc builder_roots {} {
  set roots {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ne "htree_root"} {
      lappend roots $name
    }
  }
  if {![llength $roots]} {
    error "Clock trim: the clk pin drives nothing besides the H-tree"
  }
  return $roots
}

# Put one delay buffer ahead of the inputs of one or more buffers on the same net
proc add_trim_buffer {targets index} {
  set block [ord::get_db_block]
  set inputs {}
  foreach target $targets {
    lappend inputs [[$block findInst $target] findITerm A]
  }
  set net [[lindex $inputs 0] getNet]
  set name [lindex $targets 0]_trim_$index
  set trim [odb::dbInst_create $block $::trim_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$trim findITerm A] connect $net
  [$trim findITerm Y] connect $output
  foreach input $inputs {
    $input disconnect
    $input connect $output
  }
  lassign [[$block findInst [lindex $targets 0]] getLocation] x y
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
proc remove_trim_buffer {targets index} {
  set block [ord::get_db_block]
  set trim [$block findInst [lindex $targets 0]_trim_$index]
  set net [[$trim findITerm A] getNet]
  set output [[$trim findITerm Y] getNet]
  foreach target $targets {
    set input [[$block findInst $target] findITerm A]
    $input disconnect
    $input connect $net
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
}

# Trim each branch in turn until it reaches the lanes' mean
# The top's registers are moved toward the lanes by delaying whichever of the two roots is early.
# A buffer that leaves the branch further off than before is taken out again.
estimate_parasitics -placement
set early [expr {[lane_target] - [top_arrival]}]
set branches [list top [expr {$early > 0 ? [builder_roots] : "htree_root"}] surface htree_surface_tap]

# Report the estimates alone where the level leaves the trim out
# On placement estimates the H-tree's taps come about 73 ps later against the builder's tree than
# after routing, so a trim on them undoes the lanes' own clock root delay (design review CT10-2).
if {[info exists ::env(TOP_CLOCK_TRIM)] && !$::env(TOP_CLOCK_TRIM)} {
  puts [format "Clock trim: left out, top registers at %.1f ps, surface registers at %.1f ps, lanes at %.1f ps on estimates" \
    [top_arrival] [expr {[pin_arrival u_surface/clk] + $surface_insertion}] [lane_target]]
  set branches {}
}
foreach {branch target_buffer} $branches {
  set previous ""
  for {set index 0} {$index < 24} {incr index} {
    estimate_parasitics -placement
    set target [lane_target]
    if {$branch eq "surface"} {
      set arrival [expr {[pin_arrival u_surface/clk] + $surface_insertion}]
    } else {
      set arrival [top_arrival]
    }
    set early [expr {$target - $arrival}]
    if {$branch eq "top" && $target_buffer eq "htree_root"} {
      set early [expr {-$early}]
    }
    puts [format "Clock trim: %s registers at %.1f ps, lanes at %.1f ps, %d buffers ahead of %s" \
      $branch $arrival $target $index [join $target_buffer {, }]]
    if {$previous ne "" && abs($early) > abs($previous)} {
      remove_trim_buffer $target_buffer [expr {$index - 1}]
      estimate_parasitics -placement
      puts [format "Clock trim: %s, the last buffer taken out again, %.1f ps off" $branch $previous]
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
    puts [format "Clock trim: %s is %.1f ps off the lanes and is left so" $branch [expr {-$early}]]
  }
}
set_dont_touch [get_cells htree_*]
