# Threshold-voltage swap ECO

# Swap cells on the worst setup paths of the routed level to their SLVT twins until its slow-corner
# setup slack reaches VT_ECO_SLACK_PS. A twin has the same footprint and pins, so the routing
# stands and only the final database, netlist and GDS are written again. The routed database
# becomes 6_1_fill.odb again, and the previous one is kept as 6_1_fill_before_eco.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set marker [file join $::env(RESULTS_DIR) vt_swap_eco.txt]
file delete $marker
if {![info exists ::env(VT_ECO_SLACK_PS)]} {
  puts "VT swap ECO: the level sets no VT_ECO_SLACK_PS, nothing to do"
  exit
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set target [expr {$::env(VT_ECO_SLACK_PS) + 0.0}]
puts [format "VT swap ECO: setup WNS %.2f ps, target %.1f ps" [sta::worst_slack -max] $target]

# Name the SLVT twin of a cell, or nothing
proc slvt_twin {master} {
  foreach flavor {_75t_L _75t_R} {
    if {[string match *$flavor $master]} {
      set twin [string map [list $flavor _75t_SL] $master]
      if {[get_lib_cells -quiet */$twin] ne ""} {
        return $twin
      }
    }
  }
  return ""
}

# Swap the slowest cells of each failing path, a few a round
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 20 -slack_max [expr {$target}]]
  if {![llength $paths]} {
    break
  }
  set candidates {}
  foreach path $paths {
    set previous 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[string match {SDF*} [get_property $cell ref_name]] || [string match {ICG*} [get_property $cell ref_name]] || $name in $swapped} {
        continue
      }
      set twin [slvt_twin [get_property $cell ref_name]]
      if {$twin ne ""} {
        lappend candidates [list $delay $name $twin]
      }
    }
  }
  if {![llength $candidates]} {
    puts "VT swap ECO: no cell left to swap on the failing paths"
    break
  }
  set count 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate delay name twin
    if {$name in $swapped || $count >= 4} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    lappend swapped $name
    incr count
    puts [format "VT swap ECO: round %d, %s to %s (%.1f ps)" $round $name $twin $delay]
  }
  puts [format "VT swap ECO: round %d, setup WNS %.2f ps" $round [sta::worst_slack -max]]
}

# Write the routed database again
set slack [sta::worst_slack -max]
puts [format "VT swap ECO: %d cells swapped, setup WNS %.2f ps" [llength $swapped] $slack]
if {[llength $swapped]} {
  file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_before_eco.odb
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  set handle [open $marker w]
  puts $handle [join $swapped \n]
  close $handle
}
if {$slack < $target} {
  puts "VT swap ECO: setup stays below the target"
}
