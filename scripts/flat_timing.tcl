# Flat timing across both levels

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir flat_common.tcl]
flat::configure flat_timing [file dirname $script_dir]

# Partition port budgets of the mode
if {$flat::mode eq "func"} {
  set budget {input_max 666 input_min -40 output_max 666 output_min 0}
} else {
  set budget {input_max 3000 input_min 0 output_max 3000 output_min 0}
}
set input_max [flat::limit FLAT_INPUT_MAX_PS [dict get $budget input_max]]
set input_min [flat::limit FLAT_INPUT_MIN_PS [dict get $budget input_min]]
set output_max [flat::limit FLAT_OUTPUT_MAX_PS [dict get $budget output_max]]
set output_min [flat::limit FLAT_OUTPUT_MIN_PS [dict get $budget output_min]]
set setup_uncertainty [flat::limit FLAT_SETUP_UNCERTAINTY_PS 32]
set setup_margin [flat::limit FLAT_SETUP_MARGIN_PS 0]
set hold_margin [flat::limit FLAT_HOLD_MARGIN_PS 0]

flat::load

set report [file join $flat::out flat_timing.rpt]
set ports_report [file join $flat::out port_budgets.txt]
flat::write_file $report "Flat timing of $flat::top, $flat::mode mode, $flat::corner corner\n"

# Append lines to the report
proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

# Text of a path
# A path end lives only until the next search, so write it out at once.
proc path_text {end} {
  sta::set_report_path_format full_clock_expanded
  sta::redirect_string_begin
  sta::report_path_end $end
  return [sta::redirect_string_end]
}

sta::set_report_path_digits 2

# Check the annotation
set annotation [flat::unannotated]
set whole [dict get $annotation whole]
set part [dict get $annotation part]
flat::check "drivers without parasitics" [llength $whole] <= 0 count
flat::check "drivers with partial parasitics" [llength $part] <= 0 count
note "\nAnnotation\n"
note [format "%-44s %8d" "Drivers without parasitics" [llength $whole]]
note [format "%-44s %8d" "Drivers with partial parasitics" [llength $part]]
foreach name [lrange $whole 0 19] {
  note "  no parasitics: $name"
}
foreach name [lrange $part 0 19] {
  note "  partial parasitics: $name"
}

# Find the worst paths overall
flat::say "timing: updating"
set overall [dict create \
  setup [flat::ps [sta::worst_slack_cmd max]] \
  hold [flat::ps [sta::worst_slack_cmd min]] \
  setup_tns [flat::ps [sta::total_negative_slack_cmd max]] \
  hold_tns [flat::ps [sta::total_negative_slack_cmd min]] \
  setup_failing [sta::endpoint_violation_count max] \
  hold_failing [sta::endpoint_violation_count min]]
flat::say [format "timing: worst setup %.2f ps, TNS %.2f ps; worst hold %.2f ps, TNS %.2f ps" \
             [dict get $overall setup] [dict get $overall setup_tns] [dict get $overall hold] [dict get $overall hold_tns]]
set unclocked [flat::unclocked]
flat::check "register clock pins without a clock" $unclocked <= 0 count
flat::check "worst setup slack" [dict get $overall setup] >= $setup_margin
flat::check "worst hold slack" [dict get $overall hold] >= $hold_margin
note "\nWhole design\n"
note [format "Register clock pins without a clock: %d\n" $unclocked]
note [format "%-12s %12s %14s %10s" Check "Worst (ps)" "TNS (ps)" Failing]
note [format "%-12s %12.2f %14.2f %10d" setup [dict get $overall setup] [dict get $overall setup_tns] [dict get $overall setup_failing]]
note [format "%-12s %12.2f %14.2f %10d" hold [dict get $overall hold] [dict get $overall hold_tns] [dict get $overall hold_failing]]
note ""
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
sta::redirect_file_end

# Count the pins over the slew limit, the partitions' own cells among them
# Sign-off's electrical check of the top counts the top's cells alone, since the partitions' timing
# views carry no slew limit on their ports. Here a top net's loads inside a partition count too.
set slew_count [sta::max_slew_violation_count]
set worst_slew [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
if {abs($worst_slew) < 1e-3} {
  set worst_slew [expr {$worst_slew * 1e12}]
}
flat::say [format "slew: %d pins over the limit, worst %.1f ps" $slew_count $worst_slew]
flat::check "pins over the slew limit" $slew_count <= 0 count
note [format "Pins over the slew limit: %d, worst %.1f ps\n" $slew_count $worst_slew]
sta::redirect_file_append_begin $report
report_check_types -max_slew -violators
sta::redirect_file_end

# Sort startpoints and endpoints by level
# A group runs from register clock pins to register data and check pins. Paths from and to the top's
# ports belong to no group and count only in the whole design's figures.
set starts [dict create]
set ends [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend starts [flat::level_of [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend ends [flat::level_of [get_full_name $pin]] $pin
}
foreach {instance level} [concat top $flat::top $flat::partitions] {
  set start_count [expr {[dict exists $starts $instance] ? [llength [dict get $starts $instance]] : 0}]
  set end_count [expr {[dict exists $ends $instance] ? [llength [dict get $ends $instance]] : 0}]
  flat::say "groups: $instance has $start_count startpoints and $end_count endpoints"
  flat::check_found "startpoints in $instance" $start_count
  flat::check_found "endpoints in $instance" $end_count
}

# Neighbor groups, then the paths inside each level
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set groups {}
foreach lane $lanes { lappend groups [list "lane to surface" $lane u_surface] }
foreach lane $lanes { lappend groups [list "surface to lane" u_surface $lane] }
foreach lane $lanes { lappend groups [list "lane to top" $lane top] }
foreach lane $lanes { lappend groups [list "top to lane" top $lane] }
lappend groups [list "surface to top" u_surface top]
lappend groups [list "top to surface" top u_surface]
foreach lane $lanes { lappend groups [list "inside lane" $lane $lane] }
lappend groups [list "inside surface" u_surface u_surface]
lappend groups [list "inside top" top top]

note "\nGroups\n"
note "Paths start and end in the levels named. Slacks in ps.\n"
note [format "%-16s %-10s %-10s %10s %10s  %-s" Group From To Setup Hold "Worst setup endpoint / worst hold endpoint"]
set group_results {}
set group_paths {}
foreach group $groups {
  lassign $group kind from to
  set worst [dict create max {} min {}]
  if {[dict exists $starts $from] && [dict exists $ends $to]} {
    foreach end [find_timing_paths -from [dict get $starts $from] -to [dict get $ends $to] \
                   -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      set side [$end min_max]
      set slack [flat::ps [$end slack]]
      if {$slack eq ""} {
        continue
      }
      set best [dict get $worst $side]
      if {$best eq "" || $slack < [lindex $best 0]} {
        dict set worst $side [list $slack $end]
      }
    }
  }
  set result [list kind $kind from $from to $to]
  foreach {side label margin} [list max setup $setup_margin min hold $hold_margin] {
    set best [dict get $worst $side]
    if {$best eq ""} {
      lappend result $label {} ${label}_start {} ${label}_end {}
      continue
    }
    lassign $best slack end
    lappend result $label $slack ${label}_start [get_full_name [[[$end path] start_path] pin]] ${label}_end [get_full_name [$end pin]]
    lappend group_paths "$kind, $from to $to, worst $label\n\n[path_text $end]"
  }
  lappend group_results $result
  set found [expr {[dict get $result setup] ne "" || [dict get $result hold] ne ""}]
  flat::check_found "paths $from to $to" $found
  if {$found} {
    flat::check "setup $from to $to" [dict get $result setup] >= $setup_margin
    flat::check "hold $from to $to" [dict get $result hold] >= $hold_margin
  }
  note [format "%-16s %-10s %-10s %10s %10s  %s / %s" $kind $from $to \
          [flat::shown [dict get $result setup]] [flat::shown [dict get $result hold]] \
          [dict get $result setup_end] [dict get $result hold_end]]
}
foreach text $group_paths {
  note "\n$text"
}

# Register clock arrivals of each partition
# A max arrival counts from the partition's mean late clock arrival and a min arrival from its mean
# early one, as the partitions' -reference_pin delays do.
flat::say "ports: register clock arrivals"
set registers [dict get [::clock_arrival::latencies] clk]
array set early_sum {}
array set late_sum {}
array set register_count {}
dict for {pin corners} $registers {
  set level [flat::level_of [get_full_name $pin]]
  set times [flat::clock_times $pin clk]
  if {![llength $times]} {
    continue
  }
  foreach name {early_sum late_sum} time $times {
    set ${name}($level) [expr {[info exists ${name}($level)] ? [set ${name}($level)] + $time : $time}]
  }
  incr register_count($level)
}
set period [get_property [get_clocks clk] period]

# Arrivals on a clock at the partition's own cells on a port
# An input's loads and an output's driver stand in for the pin, which has no timing node.
proc port_arrivals {pin clock} {
  set term [$pin term]
  if {$term eq "NULL" || $term eq ""} {
    return {}
  }
  set net [$term net]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set output [expr {[get_property $pin direction] eq "output"}]
  set latest {}
  set earliest {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {[$leaf is_hierarchical] || ($output ? ![$leaf is_driver] : ![$leaf is_load])} {
      continue
    }
    if {[sta::is_clock $leaf]} {
      $pins finish
      return clock
    }
    foreach vertex [$leaf vertices] {
      foreach edge {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) [v^] (\S+)} [$path tag] -> name next] || $name ne $clock \
                  || [string match (clock* $next]} {
              continue
            }
            set time [$path arrival]
            if {$side eq "max"} {
              set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
            } else {
              set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
            }
          }
          $paths finish
        }
      }
    }
  }
  $pins finish
  if {$latest eq "" || $earliest eq ""} {
    return {}
  }
  return [list $earliest $latest]
}

# Compare every partition port with the budgets
set output_latest_limit [expr {$period - $setup_uncertainty - $output_max}]
flat::write_file $ports_report [format "%-40s %-6s %12s %12s  %s" Pin Way "Earliest" "Latest" "Verdict (ps from the partition's mean clock arrival)"]
note "\nPartition port budgets\n"
note "Arrivals in ps from the partition's mean register clock arrival: late for the latest, early for the earliest."
note [format "Budgets: input latest <= %.2f, input earliest >= %.2f, output latest <= %.2f (%.2f period - %.2f uncertainty - %.2f outside), output earliest >= %.2f\n" \
        $input_max $input_min $output_latest_limit $period $setup_uncertainty $output_max $output_min]
note [format "%-10s %-7s %6s %6s %6s %10s %10s  %s" Partition Way Pins Timed Missed Latest Earliest "Latest pin / earliest pin"]
set port_results {}
foreach {instance level} $flat::partitions {
  if {![info exists register_count($instance)]} {
    flat::check_found "registers with a clock in $instance" 0
    continue
  }
  set mean_early [expr {$early_sum($instance) / $register_count($instance)}]
  set mean_late [expr {$late_sum($instance) / $register_count($instance)}]
  flat::say [format "ports: %s, %d registers, mean clock arrival %.2f ps early, %.2f ps late" \
               $instance $register_count($instance) [flat::ps $mean_early] [flat::ps $mean_late]]
  set summary [dict create]
  foreach way {input output} {
    dict set summary $way [dict create pins 0 timed 0 untimed 0 missed 0 latest {} latest_pin {} earliest {} earliest_pin {}]
  }
  set lines {}
  foreach pin [get_pins $instance/*] {
    set way [get_property $pin direction]
    if {$way ni {input output}} {
      continue
    }
    set name [get_full_name $pin]
    set times [port_arrivals $pin clk]
    if {$times eq "clock"} {
      continue
    }
    dict set summary $way pins [expr {[dict get $summary $way pins] + 1}]
    if {![llength $times]} {
      dict set summary $way untimed [expr {[dict get $summary $way untimed] + 1}]
      lappend lines [format "%-40s %-6s %12s %12s  no arrival on clk" $name $way - -]
      continue
    }
    set earliest [flat::ps [expr {[lindex $times 0] - $mean_early}]]
    set latest [flat::ps [expr {[lindex $times 1] - $mean_late}]]
    if {$way eq "input"} {
      set good [expr {$latest <= $input_max && $earliest >= $input_min}]
    } else {
      set good [expr {$latest <= $output_latest_limit && $earliest >= $output_min}]
    }
    dict set summary $way timed [expr {[dict get $summary $way timed] + 1}]
    if {!$good} {
      dict set summary $way missed [expr {[dict get $summary $way missed] + 1}]
    }
    if {[dict get $summary $way latest] eq "" || $latest > [dict get $summary $way latest]} {
      dict set summary $way latest $latest
      dict set summary $way latest_pin $name
    }
    if {[dict get $summary $way earliest] eq "" || $earliest < [dict get $summary $way earliest]} {
      dict set summary $way earliest $earliest
      dict set summary $way earliest_pin $name
    }
    lappend lines [format "%-40s %-6s %12.2f %12.2f  %s" $name $way $earliest $latest [expr {$good ? "pass" : "FAIL"}]]
  }
  set file [open $ports_report a]
  puts $file [join $lines \n]
  close $file
  foreach way {input output} {
    set entry [dict get $summary $way]
    flat::check_found "timed $way ports of $instance" [dict get $entry timed]
    if {$way eq "input"} {
      flat::check "$instance input latest" [dict get $entry latest] <= $input_max
      flat::check "$instance input earliest" [dict get $entry earliest] >= $input_min
    } else {
      flat::check "$instance output latest" [dict get $entry latest] <= $output_latest_limit
      flat::check "$instance output earliest" [dict get $entry earliest] >= $output_min
    }
    note [format "%-10s %-7s %6d %6d %6d %10s %10s  %s / %s" $instance $way [dict get $entry pins] [dict get $entry timed] \
            [dict get $entry missed] [flat::shown [dict get $entry latest]] [flat::shown [dict get $entry earliest]] \
            [dict get $entry latest_pin] [dict get $entry earliest_pin]]
  }
  lappend port_results [list $instance [flat::ps $mean_early] [flat::ps $mean_late] $summary]
}
note "\nEvery port is listed in [file tail $ports_report]."

# Write the figures
set group_json {}
foreach result $group_results {
  set pairs {}
  foreach key {kind from to setup_start setup_end hold_start hold_end} {
    lappend pairs $key [flat::json_string [dict get $result $key]]
  }
  lappend pairs setup_slack_ps [flat::json_number [dict get $result setup]]
  lappend pairs hold_slack_ps [flat::json_number [dict get $result hold]]
  lappend group_json [flat::json_object $pairs "    "]
}
set port_json {}
foreach result $port_results {
  lassign $result instance mean_early mean_late summary
  set pairs [list instance [flat::json_string $instance] \
               clock_early_ps [flat::json_number $mean_early] clock_late_ps [flat::json_number $mean_late]]
  foreach way {input output} {
    set entry [dict get $summary $way]
    lappend pairs $way [flat::json_object [list \
      pins [dict get $entry pins] timed [dict get $entry timed] untimed [dict get $entry untimed] missed [dict get $entry missed] \
      latest_ps [flat::json_number [dict get $entry latest]] latest_pin [flat::json_string [dict get $entry latest_pin]] \
      earliest_ps [flat::json_number [dict get $entry earliest]] earliest_pin [flat::json_string [dict get $entry earliest_pin]]] "      "]
  }
  lappend port_json [flat::json_object $pairs "    "]
}
set passed [flat::all_passed]
flat::write_file [file join $flat::out flat_timing.json] [flat::json_object [list \
  design [flat::json_string $flat::top] \
  mode [flat::json_string $flat::mode] \
  corner [flat::json_string $flat::corner] \
  pass [expr {$passed ? "true" : "false"}] \
  setup_slack_ps [flat::json_number [dict get $overall setup]] \
  setup_tns_ps [flat::json_number [dict get $overall setup_tns]] \
  setup_failing_endpoints [dict get $overall setup_failing] \
  hold_slack_ps [flat::json_number [dict get $overall hold]] \
  hold_tns_ps [flat::json_number [dict get $overall hold_tns]] \
  hold_failing_endpoints [dict get $overall hold_failing] \
  budgets [flat::json_object [list input_latest_ps [flat::json_number $input_max] input_earliest_ps [flat::json_number $input_min] \
                                output_latest_ps [flat::json_number $output_latest_limit] output_earliest_ps [flat::json_number $output_min]] "  "] \
  groups [flat::json_array $group_json "  "] \
  ports [flat::json_array $port_json "  "] \
  checks [flat::json_checks "  "]]]

flat::say "report: $report"
if {!$passed} {
  flat::stop "some checks failed; see $report"
}
flat::say "pass"
exit 0
