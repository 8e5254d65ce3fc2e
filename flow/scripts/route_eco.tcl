# Post-route timing repair

# Repair what detailed routing left on extracted parasitics, then route only the nets that changed.
# The flow runs this on the saved detailed route (5_2_route.odb) ahead of filler placement and
# writes the repaired route in its place. It fails when the route keeps violations or open nets.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/route_eco_timing.tcl
set start [clock seconds]
set input [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_2_route.odb"}]
set output [expr {[env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "5_2_route.odb"}]
set spef [file join $::env(OBJECTS_DIR) route_eco.spef]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set eco_pass [expr {[env_var_exists_and_non_empty ECO_PASS] ? $::env(ECO_PASS) : "repair"}]
if {$eco_pass ni {moves repair closing slew hold ports}} {
  error "Route ECO: ECO_PASS is $eco_pass, expected moves, repair, closing, slew, hold or ports"
}
set closing_pass [expr {[env_var_equals ECO_UNBUFFER 1] || [env_var_equals ECO_SLEW_SIZING 1]}]
set slew_pass [expr {[env_var_equals ECO_SLEW_PASS 1] && [env_var_equals ECO_SLEW_SIZING 1]}]
set hold_pass [env_var_equals ECO_HOLD_PASS 1]
set ports_pass [env_var_equals ECO_PORT_PASS 1]

# Pass the route on unchanged when the level lists no clock moves or asks for no closing, slew, hold or ports pass
set clock_changes [expr {[env_var_exists_and_non_empty ECO_CLOCK_MOVES] || [env_var_equals ECO_CLOCK_STRAYS 1]
  || [env_var_equals ECO_CLOCK_REPEATERS 1]}]
if {($eco_pass eq "moves" && !$clock_changes)
    || ($eco_pass eq "closing" && !$closing_pass)
    || ($eco_pass eq "slew" && !$slew_pass)
    || ($eco_pass eq "hold" && !$hold_pass)
    || ($eco_pass eq "ports" && !$ports_pass)} {
  file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/$output
  puts "Route ECO: the level asks for no $eco_pass pass, [file tail $output] is a copy of [file tail $input]"
  exit
}

# Time the input as sign-off does, one corner a session
if {![env_var_equals ECO_CHECK_BEFORE 0]} {
  foreach corner $::env(CORNERS) {
    eco_check $::env(RESULTS_DIR)/$input $corner before_$eco_pass
  }
}

# Read the routed database with both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$input
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract the routed parasitics and read the level's constraints
# The port budgets count from the mean clock arrival, so the SDC is read after the parasitics.
eco_extract $::env(RESULTS_DIR)/$input $spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
foreach corner $::env(CORNERS) {
  eco_report "routed" $corner
}
eco_drv_report "routed"
eco_clock_slew "routed" [lindex $::env(CORNERS) 0] 8
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Record every instance and every net's pins
proc eco_instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [eco_instance_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [eco_net_pins $net]
  }
}

# Start the incremental global route with the level's layers and reserve
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/scripts/pre_global_route.tcl
log_cmd global_route -start_incremental

# Move late clock loads onto earlier clock nets in the moves pass, repair in the repair pass, and
# in the closing pass remove hold buffers from failing setup paths and size up slow data drivers
# The moves pass routes and extracts its changes before any repair, since the STA times a moved
# clock net on its pins alone, and the trim and the repairs would otherwise see those clocks early.
# The stray clock pins and the slow clock nets are found on the routed parasitics, which the moves
# replace with estimates, and changed after the moves, which are judged on the tree as routed.
if {$eco_pass eq "moves"} {
  if {[env_var_equals ECO_CLOCK_STRAYS 1]} {
    source $::env(FLOW_DIR)/scripts/route_eco_clock_strays.tcl
    set strays [stray_collect]
  }
  if {[env_var_equals ECO_CLOCK_REPEATERS 1]} {
    set clock_repeater_slew [expr {[env_var_exists_and_non_empty ECO_CLOCK_REPEATER_SLEW] ? $::env(ECO_CLOCK_REPEATER_SLEW) : 256}]
    set repeater_clock_pins {}
    foreach pin [get_pins -of_objects [get_cells *]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $clock_repeater_slew} {
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend repeater_clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        puts [format "Route ECO: clock pin %s at %.1f ps of slew on the route" [get_full_name $pin] $slew]
      }
    }
  }
  if {[env_var_exists_and_non_empty ECO_CLOCK_MOVES]} {
    source $::env(FLOW_DIR)/scripts/route_eco_clock_moves.tcl
  }
  if {[env_var_equals ECO_STRAIGHTEN 1]} {
    source $::env(FLOW_DIR)/scripts/route_eco_straighten.tcl
  }
  if {[env_var_equals ECO_CLOCK_STRAYS 1]} {
    stray_apply $strays
  }
  if {[env_var_equals ECO_CLOCK_REPEATERS 1]} {
    source $::env(FLOW_DIR)/scripts/route_eco_repeaters.tcl
    unset repeater_clock_pins
  }
} elseif {$eco_pass eq "repair"} {
  source $::env(FLOW_DIR)/scripts/route_eco_repair.tcl
} elseif {$eco_pass eq "hold"} {
  source $::env(FLOW_DIR)/scripts/route_eco_hold.tcl
} elseif {$eco_pass eq "ports"} {
  source $::env(FLOW_DIR)/scripts/route_eco_port_chains.tcl
} elseif {$eco_pass eq "slew"} {
  # Size and split again what the closing pass's route left over the slew limit
  # Only the pins over the limit count here, so that the nets that passed are not routed again. In
  # run clean_checkout_7 the repeater that the closing pass put on host_rdata[28] left its driver
  # 232 um of route, 99 um of it on M3, with 425.4 ps at the repeater's input.
  set ::env(ECO_SLEW_WATCH_MARGIN) [expr {[env_var_exists_and_non_empty ECO_SLEW_PASS_WATCH_MARGIN] ? \
    $::env(ECO_SLEW_PASS_WATCH_MARGIN) : 0}]
  source $::env(FLOW_DIR)/scripts/route_eco_slew_sizing.tcl
  if {[env_var_equals ECO_REPEATERS 1]} {
    source $::env(FLOW_DIR)/scripts/route_eco_repeaters.tcl
  }
  # Split the clock nets with a load over the slew limit, which slew sizing leaves alone
  if {[env_var_equals ECO_CLOCK_REPEATERS 1]} {
    set clock_limit [expr {[sta::max_slew_check_limit] - $::env(ECO_SLEW_WATCH_MARGIN)}]
    set repeater_clock_pins {}
    foreach pin [get_pins -of_objects [get_cells *]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $clock_limit} {
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend repeater_clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        puts [format "Route ECO: clock pin %s at %.1f ps of slew on the route" [get_full_name $pin] $slew]
      }
    }
    puts "Route ECO: [llength $repeater_clock_pins] clock pins over [format %.1f $clock_limit] ps"
    if {[llength $repeater_clock_pins]} {
      source $::env(FLOW_DIR)/scripts/route_eco_repeaters.tcl
    }
    unset repeater_clock_pins
  }
} else {
  if {[env_var_equals ECO_UNBUFFER 1]} {
    source $::env(FLOW_DIR)/scripts/route_eco_unbuffer.tcl
  }
  if {[env_var_equals ECO_SLEW_SIZING 1]} {
    source $::env(FLOW_DIR)/scripts/route_eco_slew_sizing.tcl
    if {[env_var_equals ECO_REPEATERS 1]} {
      source $::env(FLOW_DIR)/scripts/route_eco_repeaters.tcl
    }
  }
}

# Legalize the new and resized cells only
# Every other cell is locked, so that legalization moves no routed cell.
set changed_instances {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq [eco_instance_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_instances $inst
  }
}
puts "Route ECO: [llength $changed_instances] new or changed instances"
set placement_arguments {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set placement_arguments $::env(DETAIL_PLACEMENT_ARGS)
}
log_cmd detailed_placement {*}$placement_arguments
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization took the repeaters from their routes
if {[info exists ::repeater_points]} {
  dict for {name point} $::repeater_points {
    lassign [[$block findInst $name] getLocation] x y
    lassign $point route_x route_y
    puts [format "Route ECO: %s legalized at %.1f %.1f um, %.1f um from its route" $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($x - $route_x) + abs($y - $route_y)) / 1000.0}]]
  }
}

# Unroute every net whose pins changed or moved
set touched [dict create]
foreach inst $changed_instances {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]} {
    dict set touched $name $net
  }
}
# Unroute the nets that an earlier run's router stopped on (DRT-1231)
if {[env_var_exists_and_non_empty ECO_UNROUTE_NETS]} {
  foreach name $::env(ECO_UNROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Route ECO: ECO_UNROUTE_NETS names $name, which is not in the design"
    }
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route ECO: [dict size $touched] nets to route again"
# Pass the input on where nothing changed, and time it if this is the last pass
set last_pass [expr {$ports_pass ? "ports" : ($hold_pass ? "hold" : ($slew_pass ? "slew" : ($closing_pass ? "closing" : "repair")))}]
if {![dict size $touched]} {
  if {$output ne $input} {
    file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/$output
  }
  puts "Route ECO: nothing to route, [file tail $output] is the input as it was"
  if {$eco_pass ne $last_pass} {
    exit
  }
}

if {[dict size $touched]} {
  # Route the changed nets globally
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$eco_pass.rpt
  set global_odb [file join $::env(OBJECTS_DIR) route_eco_global.odb]
  log_cmd write_db $global_odb
  if {[env_var_equals ECO_STOP_AFTER_GLOBAL_ROUTE 1]} {
    puts "Route ECO: stopped after global route, $global_odb written"
    exit
  }

  # Route in detail in sessions of their own
  # The router can stop on a pin without access point (DRT-1231) on a net it was not asked to route,
  # since it rips up routed nets near its violations. Each such net loses its wires too, keeps its
  # guides, and the route starts again from the global route. Each restart costs a whole route, so
  # list the nets named in ECO_UNROUTE_NETS for the next run.
  set routed_odb [file join $::env(OBJECTS_DIR) route_eco_routed.odb]
  set attempts [expr {[env_var_exists_and_non_empty ECO_ROUTE_ATTEMPTS] ? $::env(ECO_ROUTE_ATTEMPTS) : 3}]
  set ::env(ECO_ROUTE_INPUT) $global_odb
  set ::env(ECO_ROUTE_OUTPUT) $routed_odb
  set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/5_4_route_eco_${eco_pass}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(LOG_DIR)/5_4_route_eco_${eco_pass}_route_$attempt.log
    puts "Route ECO: detailed route, attempt $attempt, log $route_log"
    set route_start [clock seconds]
    set failed [catch {
      exec $openroad -exit -no_splash -threads [ord::thread_count] \
        $::env(FLOW_DIR)/scripts/route_eco_route.tcl > $route_log 2>@1
    }]
    set handle [open $route_log]
    set route_text [read $handle]
    close $handle
    foreach line [split $route_text \n] {
      if {[string match "Number of violations*" [string trim $line]] || [string match "Route ECO route:*" $line]} {
        puts "  $line"
      }
    }
    puts "Route ECO: attempt $attempt took [expr {([clock seconds] - $route_start) / 60}] minutes"
    if {!$failed} {
      break
    }
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_text] {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
      if {$inst_name eq "PIN"} {
        set net [[$block findBTerm $term_name] getNet]
      } else {
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
      }
      puts "Route ECO: $pin has no access point, net [$net getName] loses its wires"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $net
    }
    if {![llength $nets]} {
      error "Route ECO: detailed route failed, see $route_log"
    }
    if {$attempt >= $attempts} {
      error "Route ECO: detailed route still stops on pins without access point after $attempts attempts"
    }
    log_cmd write_db $global_odb
  }

  # Write the repaired route, keeping the detailed route it started from
  if {$output eq $input} {
    file copy -force $::env(RESULTS_DIR)/$input $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
  }
  file copy -force $routed_odb $::env(RESULTS_DIR)/$output
  puts "Route ECO: $::env(RESULTS_DIR)/$output written"
}

# Carry the repaired route over to the partitions' current LEF views
# A partition rebuilt after the level was routed can change its abstract (the surface's obstructions
# moved 36 nm between runs top_route_4 and top_route_5), and sign-off compares the abstract in the
# database with the partition's LEF. The new abstracts must lie inside the old ones. This is done
# last, since the DEF that carries the route over has no routing guides, and the detailed router
# cannot move a net without them (301 violations held through four iterations in a trial). So it
# comes in the last pass only.
if {$eco_pass eq $last_pass && [env_var_equals ECO_RELOAD_ABSTRACTS 1]} {
  set ::env(ECO_RELOAD_INPUT) $::env(RESULTS_DIR)/$output
  set ::env(ECO_RELOAD_DEF) [file join $::env(OBJECTS_DIR) route_eco_output.def]
  set ::env(ECO_RELOAD_OUTPUT) $::env(RESULTS_DIR)/$output
  foreach step {write read} {
    set ::env(ECO_RELOAD_STEP) $step
    exec $openroad -exit -no_splash $::env(FLOW_DIR)/scripts/route_eco_reload.tcl \
      > $::env(LOG_DIR)/5_4_route_eco_${eco_pass}_reload_$step.log 2>@1
  }
  puts "Route ECO: $output read over the current LEF views"
}

# Time the result as sign-off does, one corner a session
set over {}
foreach corner $::env(CORNERS) {
  lassign [eco_check $::env(RESULTS_DIR)/$output $corner after_$eco_pass] slew_pins cap_pins
  if {$slew_pins + $cap_pins > 0} {
    lappend over "$slew_pins pins over the slew limit and $cap_pins over the capacitance limit at the $corner corner"
  }
}

# Fail the last pass on any pin it leaves over the slew or capacitance limit
# No pass follows it, and a passing stage writes the stamp that makes the next make take the route
# as repaired.
if {$eco_pass eq $last_pass && [llength $over]} {
  error "Route ECO: the $eco_pass pass left [join $over {, }], see the check logs after_$eco_pass"
}
puts "Route ECO: done in [expr {([clock seconds] - $start) / 60}] minutes"
