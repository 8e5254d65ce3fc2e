# Route ECO hold buffer timing

# Time one routed database at one corner, as sign-off does, and write a table of the flow's hold
# buffers: the worst setup and hold slack through each, its delay in the late and the early
# analysis, its fanout, and the endpoint of its worst setup path where that slack is under the
# target. CORNERS names the corner, ECO_UNBUFFER_ODB the database, ECO_UNBUFFER_SPEF its extraction
# and ECO_UNBUFFER_TABLE the table. The shift mode's hold counts where SHIFT_SDC names its SDC.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(ECO_UNBUFFER_ODB)
puts "Route ECO unbuffer: timing $::env(ECO_UNBUFFER_ODB) at the $corner corner"

# Read the functional constraints and the parasitics
# The port budgets count from the mean clock arrival, so the parasitics are read before and after.
read_spef $::env(ECO_UNBUFFER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_UNBUFFER_SPEF)
set setup_target [expr {[env_var_exists_and_non_empty ECO_UNBUFFER_SETUP_TARGET] ? $::env(ECO_UNBUFFER_SETUP_TARGET) : 5.0}]
puts [format "Route ECO unbuffer: worst setup %.1f ps, worst hold %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# Measure every hold buffer of the functional mode
set buffers {}
set untimed 0
foreach cell [get_cells -quiet hold*] {
  set master [get_property $cell ref_name]
  if {![string match BUF* $master]} {
    continue
  }
  set name [get_full_name $cell]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delays {}
  foreach analysis {max min} {
    foreach edge {rise fall} {
      set before [get_property $input arrival_${analysis}_$edge]
      set after [get_property $output arrival_${analysis}_$edge]
      if {[catch {format %.2f [expr {$after - $before}]} delay]} {
        set delay -
      }
      lappend delays $delay
    }
  }
  set setup [get_property $output slack_max]
  set hold [get_property $output slack_min]
  # Count a buffer on no timed path apart, since its slacks are not numbers
  if {![string is double -strict $setup] || ![string is double -strict $hold]
      || [catch {expr {$setup < $setup_target && $hold < 1e9}}]} {
    incr untimed
    puts "Route ECO unbuffer: $name is on no timed path (setup $setup, hold $hold)"
    continue
  }
  set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  set endpoint -
  if {$setup < $setup_target} {
    set path [find_timing_paths -through $output -path_delay max -group_path_count 1]
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  dict set buffers $name [list $master [format %.2f $setup] [format %.2f $hold] {*}$delays $fanout $endpoint]
}

# Take the shift mode's hold where it is lower
if {[env_var_exists_and_non_empty SHIFT_SDC] && [file exists $::env(SHIFT_SDC)]} {
  foreach port [get_ports {scan_en scan_in*}] {
    unset_case_analysis $port
  }
  read_sdc $::env(SHIFT_SDC)
  puts [format "Route ECO unbuffer: shift mode, worst hold %.1f ps" [worst_slack -min]]
  dict for {name fields} $buffers {
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold < [lindex $fields 2]} {
      dict set buffers $name [lreplace $fields 2 2 [format %.2f $hold]]
    }
  }
}

# Write the table
set handle [open $::env(ECO_UNBUFFER_TABLE) w]
puts $handle "# buffer master setup_ps hold_ps max_rise_ps max_fall_ps min_rise_ps min_fall_ps fanout endpoint"
dict for {name fields} $buffers {
  puts $handle [join [list $name {*}$fields] \t]
}
close $handle
puts "Route ECO unbuffer: [dict size $buffers] hold buffers written to $::env(ECO_UNBUFFER_TABLE), $untimed on no timed path left out"
