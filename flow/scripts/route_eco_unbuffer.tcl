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
  set log $::env(LOG_DIR)/5_4_route_eco_unbuffer_$corner.log
  puts "Route ECO: timing the hold buffers at the $corner corner, log $log"
  exec $openroad -exit -no_splash -threads [ord::thread_count] \
    $::env(FLOW_DIR)/scripts/route_eco_unbuffer_measure.tcl > $log 2>@1
}
set ::env(CORNERS) $corners

# Read both tables
proc unbuffer_table {corner} {
  set table [dict create]
  set handle [open [file join $::env(OBJECTS_DIR) route_eco_unbuffer_$corner.tsv]]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 10} {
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

# Group the failing buffers with one load by the endpoint of their worst setup path
set chains [dict create]
dict for {name fields} $slow_table {
  lassign $fields master setup hold max_rise max_fall min_rise min_fall fanout endpoint
  if {$setup >= $unbuffer_setup_target || $fanout != 1} {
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
  dict lappend chains $endpoint [list $name $setup $fast_hold $gain $loss]
}

# Take buffers off each path, the slowest first, while setup falls short and hold allows
set removals {}
set unbuffer_nets {}
dict for {endpoint buffers} $chains {
  set setup [tcl::mathfunc::min {*}[lmap buffer $buffers {lindex $buffer 1}]]
  set hold [tcl::mathfunc::min {*}[lmap buffer $buffers {lindex $buffer 2}]]
  set setup_before $setup
  set hold_before $hold
  set removed {}
  foreach buffer [lsort -real -decreasing -index 3 $buffers] {
    lassign $buffer name - - gain loss
    if {$setup >= $unbuffer_setup_target || $hold - $loss < $unbuffer_hold_target} {
      continue
    }
    lappend removed $name
    set setup [expr {$setup + $gain}]
    set hold [expr {$hold - $loss}]
  }
  if {![llength $removed]} {
    continue
  }
  lappend removals {*}$removed
  puts [format "Route ECO: %s, %d of %d hold buffers off, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, predicted" \
    $endpoint [llength $removed] [llength $buffers] $setup_before $setup $hold_before $hold]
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

puts "Route ECO: [llength $removals] hold buffers removed from [dict size $chains] failing paths, [llength $unbuffer_nets] nets joined"
