# Route ECO hold buffer timing

# Time one routed database at one corner, as sign-off does, and write a table of the flow's hold
# buffers: the worst setup and hold slack through each, its delay in the late and the early
# analysis, its fanout, the endpoint of its worst setup path where that slack is under the target,
# and what removing it costs the other loads of its input net (the input driver's resistance, the
# capacitance that the driver takes over and the worst setup slack of those other loads). CORNERS
# names the corner, ECO_UNBUFFER_ODB the database, ECO_UNBUFFER_SPEF its extraction and
# ECO_UNBUFFER_TABLE the table. The shift mode's hold counts where SHIFT_SDC names its SDC.
#
# ECO_UNBUFFER_PATHS lists the hold buffers on the worst setup path of each failing endpoint. A
# second table (ECO_UNBUFFER_SIZES) times each buffer that fails setup at the slow corner in
# larger sizes of its own threshold voltage, on the same parasitics: at the slow corner the change
# of its setup slack and of its neighbors' worst setup slack, at the fast corner the change of its
# early delay. The fast session takes the buffers from the slow session's table.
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

# Give the input driver's resistance in kohm, the capacitance in fF that it takes over without the
# buffer, and the worst setup slack of the input net's other loads
# A driver that is a port or has no resistance in its view gives -, and the buffer then stays.
proc unbuffer_neighbors {input output} {
  set scene [sta::cmd_scene]
  set input_net [get_nets -of_objects $input]
  set resistance -
  foreach pin [get_pins -quiet -of_objects $input_net -filter "direction == output"] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && $port ne ""} {
      set resistance [format %.3f [get_property $port drive_resistance]]
    }
  }
  set input_cap [expr {[[$input liberty_port] capacitance $scene max] * 1e15}]
  set joined [format %.3f [expr {[[get_nets -of_objects $output] capacitance $scene max] * 1e15 - $input_cap}]]
  set neighbors 1e6
  foreach pin [get_pins -quiet -of_objects $input_net -filter "direction == input"] {
    if {[get_full_name $pin] eq [get_full_name $input]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $neighbors} {
      set neighbors $slack
    }
  }
  return [list $resistance $joined [format %.2f $neighbors]]
}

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
  lassign [unbuffer_neighbors $input $output] resistance joined neighbors
  dict set buffers $name [list $master [format %.2f $setup] [format %.2f $hold] {*}$delays $fanout $endpoint \
    $resistance $joined $neighbors]
}

# List the hold buffers on the worst setup path of each failing endpoint, in path order
# A buffer's endpoint is that of its own worst path, and other buffers with the same endpoint may sit
# on parallel paths, where taking them off gains this path nothing.
if {[env_var_exists_and_non_empty ECO_UNBUFFER_PATHS]} {
  set handle [open $::env(ECO_UNBUFFER_PATHS) w]
  puts $handle "# endpoint slack_ps buffers"
  set endpoints {}
  dict for {name fields} $buffers {
    set endpoint [lindex $fields 8]
    if {$endpoint ne "-" && $endpoint ni $endpoints} {
      lappend endpoints $endpoint
    }
  }
  foreach endpoint $endpoints {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1]
    set on_path {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $buffers $cell]} {
          lappend on_path $cell
        }
      }
    }
    puts $handle [join [list $endpoint [format %.2f [get_property $path slack]] [join $on_path " "]] \t]
  }
  close $handle
  puts "Route ECO unbuffer: worst paths of [llength $endpoints] failing endpoints written to $::env(ECO_UNBUFFER_PATHS)"
}

# Time the failing buffers in larger sizes in the functional mode
# The slow session takes the buffers that fail setup, and the fast session those of the slow table.
if {[env_var_exists_and_non_empty ECO_UNBUFFER_SIZES]} {
  set sized {}
  if {[env_var_exists_and_non_empty ECO_UNBUFFER_SIZED_FROM]} {
    set handle [open $::env(ECO_UNBUFFER_SIZED_FROM)]
    foreach line [split [read $handle] \n] {
      if {$line eq "" || [string match "#*" $line]} {
        continue
      }
      set name [lindex [split $line \t] 0]
      if {$name ni $sized} {
        lappend sized $name
      }
    }
    close $handle
  } else {
    dict for {name fields} $buffers {
      if {[lindex $fields 1] < $setup_target} {
        lappend sized $name
      }
    }
  }
  set handle [open $::env(ECO_UNBUFFER_SIZES) w]
  puts $handle "# buffer size setup_change_ps neighbors_change_ps min_rise_change_ps min_fall_change_ps"
  set trials 0
  foreach name $sized {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      error "Route ECO unbuffer: hold buffer $name of the slow table is not in the design"
    }
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
      error "Route ECO unbuffer: hold buffer $name is a $master, not an ASAP7 buffer"
    }
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set setup_before [get_property $output slack_max]
    lassign [unbuffer_neighbors $input $output] - - neighbors_before
    set min_before [list [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}] \
      [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]]
    foreach size {BUFx3 BUFx4f BUFx6f} {
      set candidate ${size}_ASAP7_75t_$vt
      if {$candidate eq $master || ![llength [get_lib_cells -quiet */$candidate]]} {
        continue
      }
      replace_cell $cell $candidate
      set input [get_pins $name/A]
      set output [get_pins $name/Y]
      lassign [unbuffer_neighbors $input $output] - - neighbors_after
      set min_after [list [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}] \
        [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]]
      puts $handle [join [list $name $candidate [format %.2f [expr {[get_property $output slack_max] - $setup_before}]] \
        [format %.2f [expr {$neighbors_after - $neighbors_before}]] \
        [format %.2f [expr {[lindex $min_after 0] - [lindex $min_before 0]}]] \
        [format %.2f [expr {[lindex $min_after 1] - [lindex $min_before 1]}]]] \t]
      incr trials
    }
    replace_cell $cell $master
  }
  close $handle
  puts "Route ECO unbuffer: [llength $sized] hold buffers timed in $trials larger sizes, written to $::env(ECO_UNBUFFER_SIZES)"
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
puts $handle "# buffer master setup_ps hold_ps max_rise_ps max_fall_ps min_rise_ps min_fall_ps fanout endpoint drive_kohm joined_ff neighbors_ps"
dict for {name fields} $buffers {
  puts $handle [join [list $name {*}$fields] \t]
}
close $handle

puts "Route ECO unbuffer: [dict size $buffers] hold buffers written to $::env(ECO_UNBUFFER_TABLE), $untimed on no timed path left out"
