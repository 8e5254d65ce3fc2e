# Partition timing and abstract views

# Run once for each corner, with CORNERS naming that corner alone: with several corners loaded, the
# fast view gets the slow clock to output and hides hold misses at the top.
# VIEW_STAGE names an earlier database for trial views of the outline and pins, timed from estimates.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [string match {[456]_*} $stage]
read_sdc $::env(LEVEL_SDC)
# Release scan_en, which the functional SDC holds at 0, so that the views carry the shift arcs too
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the views
# write_timing_model counts the source latency into the model, so it is set to zero here.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
set views [file join $::env(RESULTS_DIR) [expr {$stage eq "6_final" ? "views" : "views_$stage"}]]
if {[env_var_exists_and_non_empty VIEWS_DIR]} {
  set views $::env(VIEWS_DIR)
}
file mkdir $views
write_timing_model -scene $corner [file join $views $::env(DESIGN_NAME)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
}

# Record the register clock insertion, which the top's clock trim reads
if {$::clock_tree_built} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set pin [$inst getName]/CLK
    } elseif {[string match fakeram* $master]} {
      set pin [$inst getName]/clk
    } else {
      continue
    }
    lappend arrivals [get_property [get_pins $pin] [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set sorted [lsort -real $arrivals]
  set handle [open [file join $views $::env(DESIGN_NAME)_clock_$corner.txt] w]
  puts $handle [format "%s_registers %d" $corner [llength $arrivals]]
  puts $handle [format "%s_mean_ps %.1f" $corner [expr {$total / [llength $arrivals]}]]
  puts $handle [format "%s_min_ps %.1f" $corner [lindex $sorted 0]]
  puts $handle [format "%s_max_ps %.1f" $corner [lindex $sorted end]]
  close $handle
  puts [format "Views: %d register clock pins, mean insertion %.1f ps, from %.1f to %.1f ps" \
    [llength $arrivals] [expr {$total / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]]
}
puts "Views: $::env(DESIGN_NAME) written for the $corner corner"
