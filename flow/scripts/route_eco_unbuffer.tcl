# Route ECO hold buffer removal

# Remove the flow's hold buffers from paths that fail setup at the slow corner, as far as the fast
# corner's hold allows. route_eco.tcl sources this in its closing pass, on the repaired route,
# inside the incremental global route, and then routes the joined nets.
#
# A buffer goes when the path's predicted setup slack is under ECO_UNBUFFER_SETUP_TARGET and its
# predicted hold slack stays at ECO_UNBUFFER_HOLD_TARGET or more without it. The predictions take
# the buffer's delay off the slack measured one corner a session, as sign-off does. In a session
# with both corners loaded the clock latencies mix, and the two-corner slack of run top_eco_3's
# repair pass read -17.4 ps where sign-off found -27.8 ps. Only buffers with one load are removed,
# so that no other path loses hold.
#
# The pass works on the hold buffers of each failing endpoint's worst setup path, since buffers that
# share the endpoint on parallel paths gain it nothing. In run clean_checkout_5's closing pass two
# taken off such paths were counted as gains of sram_address[7], which stayed at -33.9 ps against a
# prediction of +2.6 ps (trial on that run's repaired route). Each buffer that goes counts against
# the hold of every other that goes on the same path, since
# each may sit on the other's worst hold path, but the buffers that stay do not limit it. Removing
# a buffer hands its output wire to the input net's driver, which then drives the other loads of
# that net more slowly. The pass charges them the driver's resistance times the capacitance handed
# over and keeps the buffer where their setup slack would fall under the target. In run
# clean_checkout_5 the removal of hold10864 took 8 fF onto an AND4x2 and the step server's
# sram_address paths from -34.7 to -66.8 ps. Where a buffer stays and still fails setup, the pass
# sizes it up to the size of its threshold voltage that the measuring sessions found fastest within
# the hold target.
#
# The pass runs after the repair pass, whose hold repair times both corners in one session. In run
# top_eco_3 it put three more hold buffers on each variate input path, which then failed setup at
# the slow corner by up to 27.8 ps at 36 endpoints, with 18 to 30 ps of hold left at the fast one.
set unbuffer_slow [lindex $::env(CORNERS) 0]
set unbuffer_fast [lindex $::env(CORNERS) end]
set unbuffer_setup_target [expr {[env_var_exists_and_non_empty ECO_UNBUFFER_SETUP_TARGET] ? $::env(ECO_UNBUFFER_SETUP_TARGET) : 5.0}]
set unbuffer_hold_target [expr {[env_var_exists_and_non_empty ECO_UNBUFFER_HOLD_TARGET] ? $::env(ECO_UNBUFFER_HOLD_TARGET) : 10.0}]
set ::env(ECO_UNBUFFER_SETUP_TARGET) $unbuffer_setup_target

# Measure the hold buffers at each corner in a session of its own
set corners $::env(CORNERS)
foreach corner [list $unbuffer_slow $unbuffer_fast] {
  set ::env(CORNERS) $corner
  set ::env(ECO_UNBUFFER_ODB) $::env(RESULTS_DIR)/$input
  set ::env(ECO_UNBUFFER_SPEF) $spef
  set ::env(ECO_UNBUFFER_TABLE) [file join $::env(OBJECTS_DIR) route_eco_unbuffer_$corner.tsv]
  set ::env(ECO_UNBUFFER_SIZES) [file join $::env(OBJECTS_DIR) route_eco_unbuffer_sizes_$corner.tsv]
  set ::env(ECO_UNBUFFER_PATHS) [file join $::env(OBJECTS_DIR) route_eco_unbuffer_paths_$corner.tsv]
  if {$corner eq $unbuffer_fast} {
    set ::env(ECO_UNBUFFER_SIZED_FROM) [file join $::env(OBJECTS_DIR) route_eco_unbuffer_sizes_$unbuffer_slow.tsv]
  }
  set log $::env(LOG_DIR)/5_4_route_eco_unbuffer_$corner.log
  puts "Route ECO: timing the hold buffers at the $corner corner, log $log"
  exec $openroad -exit -no_splash -threads [ord::thread_count] \
    $::env(FLOW_DIR)/scripts/route_eco_unbuffer_measure.tcl > $log 2>@1
}
set ::env(CORNERS) $corners
unset -nocomplain ::env(ECO_UNBUFFER_SIZED_FROM)

# Read both tables
proc unbuffer_table {corner} {
  set table [dict create]
  set handle [open [file join $::env(OBJECTS_DIR) route_eco_unbuffer_$corner.tsv]]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 13} {
      error "Route ECO: unparsed line in the $corner hold buffer table: $line"
    }
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {![dict size $table]} {
    error "Route ECO: the $corner hold buffer table is empty"
  }
  return $table
}
set slow_table [unbuffer_table $unbuffer_slow]
set fast_table [unbuffer_table $unbuffer_fast]

# Read the timed sizes: the setup gain and the neighbors' change at the slow corner, the larger early
# delay loss at the fast one
proc unbuffer_sizes {corner} {
  set sizes [dict create]
  set handle [open [file join $::env(OBJECTS_DIR) route_eco_unbuffer_sizes_$corner.tsv]]
  set header [gets $handle]
  if {![string match "# buffer size*" $header]} {
    error "Route ECO: the $corner size table has no header"
  }
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "Route ECO: unparsed line in the $corner size table: $line"
    }
    dict set sizes [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
  }
  close $handle
  return $sizes
}
set slow_sizes [unbuffer_sizes $unbuffer_slow]
set fast_sizes [unbuffer_sizes $unbuffer_fast]

# Read the hold buffers on each failing endpoint's worst path at the slow corner
set on_paths [dict create]
set handle [open [file join $::env(OBJECTS_DIR) route_eco_unbuffer_paths_$unbuffer_slow.tsv]]
if {![string match "# endpoint*" [gets $handle]]} {
  error "Route ECO: the path table has no header"
}
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    error "Route ECO: unparsed line in the path table: $line"
  }
  dict set on_paths [lindex $fields 0] [lindex $fields 2]
}
close $handle

# Chain the failing buffers on each endpoint's worst path
set chains [dict create]
dict for {name fields} $slow_table {
  lassign $fields master setup hold max_rise max_fall min_rise min_fall fanout endpoint resistance joined neighbors
  if {$setup >= $unbuffer_setup_target} {
    continue
  }
  if {![dict exists $fast_table $name]} {
    error "Route ECO: hold buffer $name is missing at the $unbuffer_fast corner"
  }
  lassign [dict get $fast_table $name] - - fast_hold - - fast_min_rise fast_min_fall
  # Take the smaller late delay as the gain and the larger early delay as the loss
  set late [lsearch -all -inline -not -exact [list $max_rise $max_fall] -]
  set early [lsearch -all -inline -not -exact [list $fast_min_rise $fast_min_fall] -]
  if {![llength $late] || ![llength $early]} {
    puts "Route ECO: hold buffer $name has no delay through it at one corner and stays"
    continue
  }
  set gain [tcl::mathfunc::min {*}$late]
  set loss [tcl::mathfunc::max {*}$early]
  # Charge the input driver for the wire it takes over, on this path and on its neighbors
  set penalty [expr {$resistance eq "-" ? "-" : $resistance * max(0.0, $joined)}]
  if {![dict exists $on_paths $endpoint]} {
    error "Route ECO: endpoint $endpoint of hold buffer $name has no worst path in the path table"
  }
  if {$name ni [dict get $on_paths $endpoint]} {
    continue
  }
  dict lappend chains $endpoint [list $name $setup $fast_hold $gain $loss $fanout $penalty $neighbors]
}

# Find the input net of a hold buffer
proc unbuffer_input_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "Route ECO: hold buffer $name is not in the design"
  }
  return [[$inst findITerm A] getNet]
}

# Take buffers off each path, the slowest first, while setup falls short and hold allows, then size
# up those that stay
set removals {}
set resizes {}
set unbuffer_nets {}
set charged [dict create]
dict for {endpoint buffers} $chains {
  set setup [tcl::mathfunc::min {*}[lmap buffer $buffers {lindex $buffer 1}]]
  set setup_before $setup
  set holds [dict create]
  set losses 0.0
  set removed {}
  foreach buffer [lsort -real -decreasing -index 3 $buffers] {
    lassign $buffer name - hold gain loss fanout penalty neighbors
    if {$setup >= $unbuffer_setup_target || $fanout != 1 || $penalty eq "-"} {
      continue
    }
    # Keep every buffer that goes within the hold target of all losses on the path
    set worst_hold [tcl::mathfunc::min $hold {*}[dict values $holds]]
    if {$worst_hold - $losses - $loss < $unbuffer_hold_target} {
      continue
    }
    set net_name [[unbuffer_input_net $name] getName]
    set net_penalty [expr {$penalty + ([dict exists $charged $net_name] ? [dict get $charged $net_name] : 0.0)}]
    if {$neighbors - $net_penalty < $unbuffer_setup_target || $gain - $penalty <= 0.0} {
      puts [format "Route ECO: hold buffer %s stays, its input driver would slow the other loads (%.1f ps) by %.1f ps" \
        $name $neighbors $net_penalty]
      continue
    }
    puts [format "Route ECO: hold buffer %s off, gain %.1f ps less %.1f ps for its wire, hold %.1f ps less %.1f ps" \
      $name $gain $penalty $hold $loss]
    dict set charged $net_name $net_penalty
    dict set holds $name $hold
    set losses [expr {$losses + $loss}]
    lappend removed $name
    set setup [expr {$setup + $gain - $penalty}]
  }
  set resized {}
  foreach buffer [lsort -real -decreasing -index 3 $buffers] {
    lassign $buffer name - hold
    if {$setup >= $unbuffer_setup_target || $name in $removed || ![dict exists $slow_sizes $name]} {
      continue
    }
    set best ""
    set best_gain 0.0
    dict for {size changes} [dict get $slow_sizes $name] {
      lassign $changes setup_change neighbors_change
      if {![dict exists $fast_sizes $name $size]} {
        error "Route ECO: hold buffer $name has no $size timing at the $unbuffer_fast corner"
      }
      lassign [dict get $fast_sizes $name $size] - - rise_change fall_change
      set loss [expr {max(0.0, -min($rise_change, $fall_change))}]
      set worst_hold [tcl::mathfunc::min $hold {*}[dict values $holds]]
      if {$setup_change > $best_gain + 1.0 && $neighbors_change > -2.0
          && $worst_hold - $losses - $loss >= $unbuffer_hold_target} {
        set best $size
        set best_gain $setup_change
        set best_loss $loss
      }
    }
    if {$best ne ""} {
      puts [format "Route ECO: hold buffer %s to %s, gain %.1f ps, hold %.1f ps less %.1f ps" $name $best $best_gain $hold $best_loss]
      lappend resized [list $name $best]
      dict set holds $name $hold
      set losses [expr {$losses + $best_loss}]
      set setup [expr {$setup + $best_gain}]
    }
  }
  if {![llength $removed] && ![llength $resized]} {
    continue
  }
  lappend removals {*}$removed
  lappend resizes {*}$resized
  puts [format "Route ECO: %s, %d of %d hold buffers off, %d sized up, setup %.1f -> %.1f ps, hold losses %.1f ps, predicted" \
    $endpoint [llength $removed] [llength $buffers] [llength $resized] $setup_before $setup $losses]
}

# Size up the buffers that stay
foreach resize $resizes {
  lassign $resize name size
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $size]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "Route ECO: cannot size hold buffer $name to $size"
  }
  $inst swapMaster $master
  puts "Route ECO: hold buffer $name sized to $size"
}

# Connect each removed buffer's load to its input net
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Route ECO: hold buffer $name is not in the design"
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]]} {
    error "Route ECO: hold buffer $name drives a port"
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach load $loads {
    $load connect $input_net
  }
  if {$input_net ni $unbuffer_nets} {
    lappend unbuffer_nets $input_net
  }
}

puts "Route ECO: [llength $removals] hold buffers removed and [llength $resizes] sized up on [dict size $chains] failing paths, [llength $unbuffer_nets] nets joined"
