# Constraint check

# Read the level's SDC again and stop on any warning, such as a name that matches nothing
sta::redirect_string_begin
read_sdc $::env(LEVEL_SDC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
set sdc_warnings [regexp -all -line {^\[WARNING STA-} $sdc_messages]
if {$sdc_warnings} {
  error "Constraint check: the SDC gave $sdc_warnings warnings"
}

# Stop on unconstrained endpoints, unclocked registers, missing port delays and loops
sta::redirect_string_begin
set clean [check_setup -verbose]
set setup_messages [sta::redirect_string_end]
puts $setup_messages
if {!$clean} {
  error "Constraint check: check_setup found the problems above"
}
# Stop on any port without a delay, since check_setup does not count outputs that lack one
set written [file join $::env(OBJECTS_DIR) constraint_check.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set delayed [dict create]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
    foreach name $names {
      dict set delayed $name 1
    }
  }
}
close $handle
set missing {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![dict exists $delayed [get_name $port]]} {
    lappend missing [get_name $port]
  }
}
if {[llength $missing]} {
  error "Constraint check: [llength $missing] ports have no delay, first [lindex $missing 0]"
}
puts "Constraint check: the SDC reads without warnings, check_setup is clean and every port has a delay"
