# Route ECO timing procedures

# Extract a written database in a process of its own and read its parasitics
# extract_parasitics rewrites the wires of every net in the session that runs it, so that a later
# detailed route would take the rewritten wires for the existing routing.
proc eco_extract {odb spef} {
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log [file rootname $spef].log
  puts "Route ECO: extracting $odb"
  exec $openroad -exit -no_init -no_splash -threads [ord::thread_count] \
    $::env(FLOW_DIR)/scripts/route_eco_extract.tcl > $log 2>@1
  read_spef $spef
}

# Time a written database at one corner in a session of its own, with route_eco_check.tcl
# Several corners in one session mix their clock latencies, so sign-off and this check load one.
proc eco_check {odb corner label} {
  set corners $::env(CORNERS)
  set ::env(CORNERS) $corner
  set ::env(ECO_CHECK_ODB) $odb
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log $::env(LOG_DIR)/5_4_route_eco_check_${label}_$corner.log
  set failed [catch {
    exec $openroad -exit -no_splash -threads [ord::thread_count] \
      $::env(FLOW_DIR)/scripts/route_eco_check.tcl > $log 2>@1
  } message]
  set ::env(CORNERS) $corners
  if {$failed} {
    error "Route ECO: timing check of $odb at the $corner corner failed, see $log"
  }
  # Pass the summary lines on and return the pins over the slew and capacitance limits
  set over ""
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[string match "Route ECO: check*" $line]} {
      puts [string map [list "Route ECO: check" "Route ECO: $label"] $line]
    }
    if {[regexp {^Route ECO: check, \S+ corner, (\d+) pins over the slew limit .*, (\d+) over the capacitance limit} $line -> slew_pins cap_pins]} {
      set over [list $slew_pins $cap_pins]
    }
  }
  close $handle
  if {$over eq ""} {
    error "Route ECO: no slew and capacitance line in $log"
  }
  return $over
}

# Report the slack of one corner in one line
proc eco_report {label corner} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  set setup_tns [total_negative_slack -max -scene $corner]
  set hold_tns [total_negative_slack -min -scene $corner]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  puts [format "Route ECO: %s, %s corner, setup WNS %.1f ps TNS %.1f ps (%d endpoints), hold WNS %.1f ps TNS %.1f ps (%d endpoints)" \
    $label $corner $setup $setup_tns $setup_count $hold $hold_tns $hold_count]
  return [list $setup $hold]
}

# Report the slew and capacitance violations of the loaded corners in one line
# The worst slew is the limit less the slack, which is the sign-off figure when one corner is loaded.
proc eco_drv_report {label} {
  set slew_count [sta::max_slew_violation_count]
  set worst_slew [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
  set cap_count [sta::max_capacitance_violation_count]
  puts [format "Route ECO: %s, %d pins over the slew limit (worst %.1f ps against %.1f ps), %d over the capacitance limit" \
    $label $slew_count $worst_slew [sta::max_slew_check_limit] $cap_count]
  return [list $slew_count $worst_slew $cap_count]
}

# Report the worst clock pin slews of one corner
proc eco_clock_slew {label corner count} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  puts [format "Route ECO: %s, %s corner, worst clock pin slew %.1f ps at %s" \
    $label $corner {*}[lindex $slews 0]]
  foreach item [lrange $slews 1 [expr {$count - 1}]] {
    puts [format "  %.1f ps %s" {*}$item]
  }
}

# Run one repair, holding each net that the global route left open
# The lane's setup repair stopped on a net that the incremental global route left open (RSZ-0074)
# with this source too. The stage keeps such a net as it is (dont_touch) and runs the repair again.
# The nets are freed after the repairs.
proc eco_repair {command} {
  global held_nets
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    if {![catch {tee -variable ::eco_repair_log [list log_cmd {*}$command]} message]} {
      return
    }
    if {![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $::eco_repair_log -> name]} {
      error $message
    }
    [$block findNet $name] setDoNotTouch 1
    lappend held_nets $name
    puts "Route ECO: $name is open in the global route, held, [lindex $command 0] runs again"
  }
  error "Route ECO: [lindex $command 0] stopped on open nets 20 times"
}
