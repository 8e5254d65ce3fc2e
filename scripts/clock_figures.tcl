# Clock figures of the whole design

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir flat_common.tcl]
flat::configure clock_figures [file dirname $script_dir]

# Limits of the specification
# The slow corner's arrival target is the planned 550 ps. The fast corner's target is set from the
# first built tree and not yet recorded, so by default it is the middle of the arrivals found.
set tap_limit [flat::limit CLOCK_TAP_SPREAD_PS 25]
set insertion_limit [flat::limit CLOCK_INSERTION_PS 595]
set tolerance [flat::limit CLOCK_TOLERANCE_PS [dict get {slow 30 fast 20} $flat::corner]]
set skew_limit [flat::limit CLOCK_SKEW_PS 100]
set target [flat::setting CLOCK_TARGET_PS [dict get {slow 550 fast ""} $flat::corner]]
if {$target ne ""} {
  set target [flat::limit CLOCK_TARGET_PS $target]
}

flat::load

set report [file join $flat::out clock_figures.rpt]
flat::write_file $report "Clock figures of $flat::top, $flat::mode mode, $flat::corner corner\n"

# Append lines to the report
proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

# Smallest, mean and largest of a list
proc spread {values} {
  if {![llength $values]} {
    return {{} {} {}}
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
}


# Check the annotation and the clocks
set annotation [flat::unannotated]
flat::check "drivers without parasitics" [llength [dict get $annotation whole]] <= 0 count
flat::check "drivers with partial parasitics" [llength [dict get $annotation part]] <= 0 count
flat::say "timing: updating"
sta::worst_slack_cmd max
set unclocked [flat::unclocked]
flat::check "register clock pins without a clock" $unclocked <= 0 count
note "An arrival is the midpoint of the early and late latency of the rising edge, in ps from the clock port.\n"
note [format "Drivers without parasitics: %d, with partial parasitics: %d, register clock pins without a clock: %d" \
        [llength [dict get $annotation whole]] [llength [dict get $annotation part]] $unclocked]

# Measure the tap at each partition clock pin
# The pin itself has no timing node, so the tap is read at the partition's cells on its clock net.
note "\nPartition clock pins\n"
note [format "%-14s %6s %10s %10s %10s" Pin Cells Early Late Arrival]
set taps {}
foreach {instance level} $flat::partitions {
  set pin [get_pins -quiet $instance/clk]
  set early {}
  set late {}
  set cells 0
  if {$pin ne "" && [$pin term] ne "NULL"} {
    set pins [[[$pin term] net] pin_iterator]
    while {[$pins has_next]} {
      set leaf [$pins next]
      if {[$leaf is_hierarchical] || ![$leaf is_load]} {
        continue
      }
      set times [flat::clock_times $leaf clk]
      if {[llength $times]} {
        lappend early [flat::ps [lindex $times 0]]
        lappend late [flat::ps [lindex $times 1]]
        incr cells
      }
    }
    $pins finish
  }
  if {!$cells} {
    note [format "%-14s %6d %10s %10s %10s" $instance/clk 0 none none none]
    continue
  }
  set mean_early [lindex [spread $early] 1]
  set mean_late [lindex [spread $late] 1]
  set arrival [expr {($mean_early + $mean_late) / 2}]
  lappend taps [list $instance/clk $cells $mean_early $mean_late $arrival]
  note [format "%-14s %6d %10.2f %10.2f %10.2f" $instance/clk $cells $mean_early $mean_late $arrival]
  flat::say [format "taps: %s/clk arrives at %.2f ps" $instance $arrival]
}
flat::check "partition clock pins reached" [llength $taps] >= [expr {[llength $flat::partitions] / 2}] count
set tap_arrivals {}
foreach tap $taps {
  lappend tap_arrivals [lindex $tap 4]
}
lassign [spread $tap_arrivals] tap_first tap_mean tap_last
set tap_spread [expr {[llength $tap_arrivals] ? $tap_last - $tap_first : ""}]
flat::check "tap arrival spread" $tap_spread <= $tap_limit

# Measure every register's clock arrival
# The registers are those of the clock_arrival procedures that the SDC sources from
# /opt/signoff/sdc.tcl, so that clock gates are left out here as they are in the port budgets.
flat::say "registers: clock arrivals"
set latencies [::clock_arrival::latencies]
set levels [concat top [dict keys [dict create {*}$flat::partitions]]]
set figures [dict create]
foreach clock {clk host_clk} {
  array unset arrivals
  array unset latest
  array unset srams
  if {![dict exists $latencies $clock]} {
    flat::check_found "registers on $clock" 0
    continue
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set times [flat::clock_times $pin $clock]
    if {![llength $times]} {
      continue
    }
    set level [flat::level_of [get_full_name $pin]]
    set arrival [flat::ps [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
    set late [flat::ps [lindex $times 1]]
    lappend arrivals($level) $arrival
    lappend arrivals(all) $arrival
    foreach key [list $level all] {
      if {![info exists latest($key)] || $late > $latest($key)} {
        set latest($key) $late
      }
      if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        incr srams($key)
      }
    }
  }
  foreach key [concat $levels all] {
    if {![info exists arrivals($key)]} {
      continue
    }
    lassign [spread $arrivals($key)] first mean last
    dict set figures $clock $key [dict create registers [llength $arrivals($key)] \
      srams [expr {[info exists srams($key)] ? $srams($key) : 0}] \
      first $first mean $mean last $last latest_late $latest($key)]
  }
  set count [expr {[info exists arrivals(all)] ? [llength $arrivals(all)] : 0}]
  flat::check_found "registers on $clock" $count
}

# Compare the core clock's registers with the target
set target_source specification
if {![dict exists $figures clk all]} {
  flat::stop "no register arrival on clk"
}
set all [dict get $figures clk all]
if {$target eq ""} {
  set target [expr {([dict get $all first] + [dict get $all last]) / 2}]
  set target_source "middle of the arrivals"
}
flat::say [format "registers: target %.2f ps (%s)" $target $target_source]
foreach level $levels {
  if {![dict exists $figures clk $level]} {
    flat::check_found "registers on clk in $level" 0
    continue
  }
  set entry [dict get $figures clk $level]
  flat::check "$level latest arrival over target" [expr {[dict get $entry last] - $target}] <= $tolerance
  flat::check "$level earliest arrival under target" [expr {$target - [dict get $entry first]}] <= $tolerance
}
set insertion [dict get $all last]
set skew [expr {[dict get $all last] - [dict get $all first]}]
if {$flat::corner eq "slow"} {
  flat::check "insertion delay" $insertion <= $insertion_limit
}
flat::check "flop-to-flop skew across both levels" $skew <= $skew_limit

note "\nRegister clock arrivals\n"
note [format "Target %.2f ps (%s), tolerance %.2f ps\n" $target $target_source $tolerance]
note [format "%-9s %-10s %9s %6s %10s %10s %10s %12s %10s" Clock Level Registers SRAMs Earliest Mean Latest "Latest late" Spread]
foreach clock {clk host_clk} {
  foreach level [concat $levels all] {
    if {![dict exists $figures $clock $level]} {
      continue
    }
    set entry [dict get $figures $clock $level]
    note [format "%-9s %-10s %9d %6d %10.2f %10.2f %10.2f %12.2f %10.2f" $clock $level [dict get $entry registers] \
            [dict get $entry srams] [dict get $entry first] [dict get $entry mean] [dict get $entry last] \
            [dict get $entry latest_late] [expr {[dict get $entry last] - [dict get $entry first]}]]
  }
}

note "\nFigures against the limits\n"
note [format "%-44s %10s %10s" Figure Value Limit]
note [format "%-44s %10s %10.2f" "Tap arrival spread" [flat::shown $tap_spread] $tap_limit]
if {$flat::corner eq "slow"} {
  note [format "%-44s %10.2f %10.2f" "Insertion delay, latest register arrival" $insertion $insertion_limit]
} else {
  note [format "%-44s %10.2f %10s" "Insertion delay, latest register arrival" $insertion "slow only"]
}
note [format "%-44s %10.2f %10.2f" "Latest register over target" [expr {$insertion - $target}] $tolerance]
note [format "%-44s %10.2f %10.2f" "Earliest register under target" [expr {$target - [dict get $all first]}] $tolerance]
note [format "%-44s %10.2f %10.2f" "Flop-to-flop skew across both levels" $skew $skew_limit]
note "\nThe skew is the conservative one: the latest minus the earliest arrival over every register on clk,"
note "flops and SRAMs, whether or not a path joins them. host_clk has no limits of its own and is shown for reference."
foreach clock {clk host_clk} {
  if {[dict exists $figures $clock all]} {
    set entry [dict get $figures $clock all]
    flat::say [format "registers: %s, %d registers from %.2f to %.2f ps, mean %.2f ps" $clock \
                 [dict get $entry registers] [dict get $entry first] [dict get $entry last] [dict get $entry mean]]
  }
}

# Write the figures
set tap_json {}
foreach tap $taps {
  lassign $tap name cells early late arrival
  lappend tap_json [flat::json_object [list pin [flat::json_string $name] cells $cells early_ps [flat::json_number $early] \
                                         late_ps [flat::json_number $late] arrival_ps [flat::json_number $arrival]] "    "]
}
set clock_json {}
dict for {clock levels_found} $figures {
  set level_json {}
  dict for {level entry} $levels_found {
    lappend level_json $level [flat::json_object [list registers [dict get $entry registers] srams [dict get $entry srams] \
      earliest_ps [flat::json_number [dict get $entry first]] mean_ps [flat::json_number [dict get $entry mean]] \
      latest_ps [flat::json_number [dict get $entry last]] latest_late_ps [flat::json_number [dict get $entry latest_late]] \
      spread_ps [flat::json_number [expr {[dict get $entry last] - [dict get $entry first]}]]] "      "]
  }
  lappend clock_json $clock [flat::json_object $level_json "    "]
}
set passed [flat::all_passed]
flat::write_file [file join $flat::out clock_figures.json] [flat::json_object [list \
  design [flat::json_string $flat::top] \
  mode [flat::json_string $flat::mode] \
  corner [flat::json_string $flat::corner] \
  pass [expr {$passed ? "true" : "false"}] \
  tap_spread_ps [flat::json_number $tap_spread] \
  insertion_delay_ps [flat::json_number $insertion] \
  target_ps [flat::json_number $target] \
  target_source [flat::json_string $target_source] \
  tolerance_ps [flat::json_number $tolerance] \
  skew_ps [flat::json_number $skew] \
  skew_kind [flat::json_string "latest minus earliest over every register on clk"] \
  taps [flat::json_array $tap_json "  "] \
  registers [flat::json_object $clock_json "  "] \
  checks [flat::json_checks "  "]]]

flat::say "report: $report"
if {!$passed} {
  flat::stop "some checks failed; see $report"
}
flat::say "pass"
exit 0
