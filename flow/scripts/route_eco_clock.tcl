# Route ECO clock leaf split

# A clock leaf that drives macro clock pins as well as registers loads its driver heavily, and its far
# registers see a slow clock edge. Where a register clock pin on such a leaf is slower than
# ECO_CLOCK_SLEW_LIMIT at the first corner, a copy of the leaf driver, fed from the same net, takes
# the registers and leaves the macros on the old one. Both stay one stage from the tree above, so
# the insertion delay of either group hardly moves. The default of 70 ps at the slow corner is about
# 60 ps at the typical one, the limit that sign-off holds ASAP7 clock pins to.
set clock_slew_limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_SLEW_LIMIT] ? $::env(ECO_CLOCK_SLEW_LIMIT) : 70}]
set clock_corner [lindex $::env(CORNERS) 0]
set register_clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_pins [lindex [sta::sta_to_db_pin $pin] 0] $pin
}

# Find the mixed leaves
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set macros {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {[dict exists $register_clock_pins $iterm]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![llength $macros] || ![llength $registers]} {
    continue
  }
  set worst 0.0
  foreach iterm $registers {
    set worst [expr {max($worst, [get_property [dict get $register_clock_pins $iterm] slew_max])}]
  }
  puts [format "Route ECO: clock leaf %s drives %d macros and %d registers, worst register clock slew %.1f ps" \
    [$net getName] [llength $macros] [llength $registers] $worst]
  if {$worst > $clock_slew_limit} {
    lappend leaves [list $net $driver $registers]
  }
}

# Give the registers of each slow leaf a driver of their own
foreach leaf $leaves {
  lassign $leaf net driver registers
  set source [$driver getInst]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      set source_input $iterm
    }
  }
  set copy [odb::dbInst_create $block [$source getMaster] [$source getName]_registers]
  set registers_net [odb::dbNet_create $block [$net getName]_registers]
  $registers_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $registers_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$source_input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $registers_net
    }
  }
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
    $iterm disconnect
    $iterm connect $registers_net
  }
  $copy setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $copy setPlacementStatus PLACED
  puts "Route ECO: [$copy getName] drives the [llength $registers] registers of [$net getName]"
}
