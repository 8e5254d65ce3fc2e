# Flat session of the whole design

namespace eval flat {
  variable start [clock milliseconds]
  variable name flat
  variable checks {}
  variable missing {}
}

# Print a progress line
proc flat::say {text} {
  variable start
  variable name
  puts [format "%s %6.1f s  %s" $name [expr {([clock milliseconds] - $start) / 1000.0}] $text]
  flush stdout
}

# Stop the run with a message and a nonzero exit
proc flat::stop {text} {
  variable name
  puts "$name: FAIL: $text"
  flush stdout
  exit 1
}

# Read a setting from the environment
proc flat::setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# Read a setting that must be one of a few words
proc flat::choice {variable words} {
  set value [setting $variable ""]
  if {$value ni $words} {
    stop "set $variable to one of: [join $words {, }]"
  }
  return $value
}

# Read a number of picoseconds from the environment
proc flat::limit {variable default} {
  set value [setting $variable $default]
  if {![string is double -strict $value]} {
    stop "$variable is not a number: $value"
  }
  return $value
}

# Note an input file and whether it is there
proc flat::input {path} {
  variable missing
  if {![file isfile $path] || ![file readable $path]} {
    lappend missing $path
  }
  return $path
}

# Stop when any input file is missing
proc flat::require_inputs {} {
  variable missing
  foreach path $missing {
    puts "$::flat::name: missing file: $path"
  }
  if {[llength $missing]} {
    stop "[llength $missing] input files are missing"
  }
}

# Paths and settings shared by both scripts
proc flat::configure {script_name project_dir} {
  variable name $script_name
  variable project $project_dir
  variable flow_home [setting FLOW_HOME /opt/orfs/flow]
  variable build [setting BUILD_DIR [file join $project build]]
  variable corner [choice FLAT_CORNER {slow fast}]
  variable mode [choice FLAT_MODE {func shift}]
  variable out [setting FLAT_OUT [file join $build flat ${mode}_$corner]]
  variable top lobelia_mcs
  variable partitions {u_lane0 mcs_lane u_lane1 mcs_lane u_lane2 mcs_lane u_lane3 mcs_lane u_surface mcs_surface}
  file mkdir $out
  say "corner $corner, mode $mode, output in $out"

  # Final views of each level
  variable netlist
  variable spef
  foreach {level key} {lobelia_mcs TOP mcs_lane LANE mcs_surface SURFACE} {
    set base [file join $build $level results asap7 $level base]
    set netlist($level) [input [setting FLAT_${key}_NETLIST [file join $base 6_final.v]]]
    set spef($level) [input [setting FLAT_${key}_SPEF [file join $base 6_final.spef]]]
  }
  if {$mode eq "func"} {
    variable sdc [input [setting FLAT_SDC [file join $project flow sdc lobelia_mcs.sdc]]]
  } else {
    variable sdc [input [setting FLAT_SDC [file join $project flow sdc lobelia_mcs_shift.sdc]]]
  }

  # Liberty of the corner
  # The lists follow the platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES for the threshold voltages
  # named by ASAP7_USE_VT in flow/common.mk, with the SRAMs' single views at both corners.
  set vts {}
  set common [open [input [file join $project flow common.mk]]]
  foreach line [split [read $common] \n] {
    regexp {^\s*export\s+ASAP7_USE_VT\s*=\s*(.*\S)} $line -> vts
  }
  close $common
  if {![llength $vts]} {
    stop "flow/common.mk sets no ASAP7_USE_VT"
  }
  set process [dict get {slow SS fast FF} $corner]
  set lib_dir [file join $flow_home platforms asap7 lib NLDM]
  variable libs {}
  foreach vt $vts {
    set tag [string range $vt 0 end-2]
    foreach file [list AO_${tag}VT_${process}_nldm_211120.lib.gz INVBUF_${tag}VT_${process}_nldm_220122.lib.gz \
                    OA_${tag}VT_${process}_nldm_211120.lib.gz SEQ_${tag}VT_${process}_nldm_220123.lib \
                    SIMPLE_${tag}VT_${process}_nldm_211120.lib.gz] {
      lappend libs [input [file join $lib_dir asap7sc7p5t_$file]]
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    lappend libs [input [file join $lib_dir $sram.lib]]
  }
}

# Read a copy of each SEQ library without the condition on the clock gates' falling arc.
# A gate that case analysis holds open, as scan_en does in shift mode, otherwise passes no rising
# edge in OpenSTA and leaves its registers untimed.
proc flat::liberty_view {path} {
  variable out
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set in [open $path]
  set text [read $in]
  close $in
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $path
  }
  file mkdir [file join $out liberty]
  set copy [file join $out liberty [file tail $path]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  say "liberty: $count clock gate arcs opened in [file tail $path]"
  return $copy
}

# Link the design flat, annotate it and constrain it
proc flat::load {} {
  variable libs
  variable netlist
  variable spef
  variable sdc
  variable top
  variable partitions
  require_inputs

  # Read the corner's liberty
  # The kit's cells carry timing groups on output pins, which OpenSTA ignores with a warning each.
  # clk and host_clk have no common period, and every crossing is bounded by set_max_delay.
  suppress_msg 1212 1010
  foreach lib $libs {
    read_liberty [liberty_view $lib]
  }
  say "liberty: [llength $libs] files read"

  # Link the top with every partition
  foreach level {lobelia_mcs mcs_lane mcs_surface} {
    read_verilog $netlist($level)
  }
  link_design $top
  foreach {instance level} $partitions {
    if {[get_cells -quiet $instance] eq ""} {
      stop "the top has no instance $instance of $level"
    }
    if {[get_property [get_cells $instance] ref_name] ne $level} {
      stop "$instance is not an instance of $level"
    }
  }
  say "link: [llength [get_cells -hierarchical *]] instances"

  # Annotate the top, then each partition copy
  # Read the top's SPEF first. OpenSTA adds a partition's port nets to the network of the top net
  # that they join, and a later read of the top would replace that network.
  read_spef $spef($top)
  foreach {instance level} $partitions {
    read_spef -path $instance $spef($level)
  }
  say "parasitics: read"

  # Constrain with the clocks propagated
  set ::clock_tree_built 1
  read_sdc $sdc
  say "constraints: [file tail $sdc] read"
}

# Drivers with loads whose nets are missing parasitics, wholly and in part
# OpenSTA also lists drivers that drive no load, such as the clock tree's dummy loads and unread
# ports. Those carry no delay and are left out. A name that can't be looked up is kept.
proc flat::unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found {whole {} part {}}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
      set section whole
    } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
      set section part
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
          set pin [sta::get_port_pin $port]
        }
      }
      if {$pin eq "" || [has_load $pin]} {
        dict lappend found whole $name
      }
    } elseif {$section eq "part" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend found part $name
    }
  }
  return $found
}

# Whether a driver reaches any leaf load
proc flat::has_load {pin} {
  set pins [$pin connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

# Count the register clock pins that no clock reaches
proc flat::unclocked {} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set clocked 0
    foreach vertex [$pin vertices] {
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        if {[$paths has_next]} {
          set clocked 1
        }
        $paths finish
      }
    }
    if {!$clocked} {
      incr count
    }
  }
  return $count
}

# Name the partition instance that holds a pin, or the top
proc flat::level_of {name} {
  variable partitions
  foreach {instance level} $partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# Early and late arrival of a clock's rising edge at a pin, in seconds
proc flat::clock_times {pin clock} {
  set early {}
  set late {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
          continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$side eq "min"} {
          lappend early $time
        } else {
          lappend late $time
        }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Record a check of a value against its limit
proc flat::check {label value relation limit {unit ps}} {
  variable checks
  if {$value eq ""} {
    set pass 0
    set shown "none"
  } else {
    set pass [expr "\$value $relation \$limit"]
    set shown [format [expr {$unit eq "count" ? "%d" : "%.2f"}] $value]
  }
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  set bound [format [expr {$unit eq "count" ? "%d" : "%.2f"}] $limit]
  say [format "check %-48s %10s %s %s %s  %s" $label $shown $relation $bound $unit $verdict]
  lappend checks [list $label $value $relation $limit $unit $pass]
  return $pass
}

# Record a check that a report section found something
proc flat::check_found {label count} {
  variable checks
  set pass [expr {$count > 0}]
  say [format "check %-48s %10d found  %s" $label $count [expr {$pass ? "pass" : "FAIL"}]]
  lappend checks [list $label $count > 0 count $pass]
  return $pass
}

# Whether every recorded check passed
proc flat::all_passed {} {
  variable checks
  foreach entry $checks {
    if {![lindex $entry 5]} {
      return 0
    }
  }
  return 1
}

# Picoseconds from seconds, or an empty value
proc flat::ps {seconds} {
  if {$seconds eq "" || abs($seconds) > 1e-3} {
    return ""
  }
  return [expr {$seconds * 1e12}]
}

# Show a number of picoseconds, or none
proc flat::shown {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.2f $value]
}

# JSON text of numbers, strings, objects and arrays
proc flat::json_number {value} {
  if {$value eq ""} {
    return null
  }
  return [format %.3f $value]
}

proc flat::json_string {value} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $value]\""
}

proc flat::json_object {pairs {indent ""}} {
  set lines {}
  foreach {key value} $pairs {
    lappend lines "$indent  [json_string $key]: $value"
  }
  if {![llength $lines]} {
    return "{}"
  }
  return "{\n[join $lines ,\n]\n$indent}"
}

proc flat::json_array {values {indent ""}} {
  if {![llength $values]} {
    return "\[\]"
  }
  set lines {}
  foreach value $values {
    lappend lines "$indent  $value"
  }
  return "\[\n[join $lines ,\n]\n$indent\]"
}

# JSON of the recorded checks
proc flat::json_checks {indent} {
  variable checks
  set entries {}
  foreach entry $checks {
    lassign $entry label value relation limit unit pass
    if {$unit eq "count"} {
      set value_json [expr {$value eq "" ? "null" : $value}]
      set limit_json $limit
    } else {
      set value_json [json_number $value]
      set limit_json [json_number $limit]
    }
    lappend entries [json_object [list name [json_string $label] value $value_json \
                                    relation [json_string $relation] limit $limit_json \
                                    unit [json_string $unit] pass [expr {$pass ? "true" : "false"}]] "$indent  "]
  }
  return [json_array $entries $indent]
}

# Write a file whole
proc flat::write_file {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}
