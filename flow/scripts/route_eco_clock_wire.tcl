# Route ECO clock wire repair

# The resizer repairs no clock net, and the routed top's long clock nets between tree levels reach
# their far sinks with up to 435 ps of slew (net6781 runs 125 um from its driver to seven leaf
# buffers, run top_route_6). Where a clock net's sinks are slower than ECO_CLOCK_WIRE_SLEW, a clock
# buffer halfway between the driver and those sinks takes them over. The default of 256 ps is the
# slew limit less the flow's 20% margin.
set clock_wire_slew [expr {[env_var_exists_and_non_empty ECO_CLOCK_WIRE_SLEW] ? $::env(ECO_CLOCK_WIRE_SLEW) : 256}]
set clock_wire_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set clock_wire_count 0

# Find the slow sinks of each clock net
set slow_sinks [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_wire_slew} {
    continue
  }
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "Route ECO: no database pin for [get_full_name $pin]"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    dict lappend slow_sinks $net [list $iterm $slew]
  }
}
set slow_nets {}
dict for {net slow} $slow_sinks {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set driver [list $driver_x $driver_y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq ""} {
    error "Route ECO: clock net [$net getName] has no driver"
  }
  lappend slow_nets [list $net $driver $slow]
}

# Put a buffer halfway to the slow sinks
foreach item $slow_nets {
  lassign $item net driver slow
  set worst 0.0
  set x 0
  set y 0
  foreach sink $slow {
    lassign $sink iterm slew
    set worst [expr {max($worst, $slew)}]
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $slow]
  lassign $driver driver_x driver_y
  set buffer_x [expr {($driver_x + $x / $count) / 2}]
  set buffer_y [expr {($driver_y + $y / $count) / 2}]
  set name [$net getName]_wire
  set buffer [odb::dbInst_create $block $clock_wire_master $name]
  set wire_net [odb::dbNet_create $block ${name}_clk]
  $wire_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $wire_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wire_net
  foreach sink $slow {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $wire_net
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr clock_wire_count
  puts [format "Route ECO: clock net %s, %d sinks up to %.1f ps, buffered at (%.1f, %.1f)" \
    [$net getName] $count $worst [expr {$buffer_x / 1000.0}] [expr {$buffer_y / 1000.0}]]
}
puts "Route ECO: $clock_wire_count clock wires buffered"
