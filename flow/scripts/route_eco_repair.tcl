# Route ECO repairs

# Split overloaded clock leaves, trim the H-tree taps and repair slew, setup and hold on the
# extracted parasitics. route_eco.tcl sources this in its repair pass, inside the incremental global
# route, and then legalizes and routes what changed.

# Split overloaded clock leaves
source $::env(FLOW_DIR)/scripts/route_eco_clock.tcl

# Buffer slow clock wires, where the level asks for it
if {[env_var_equals ECO_CLOCK_WIRE 1]} {
  source $::env(FLOW_DIR)/scripts/route_eco_clock_wire.tcl
}

# Trim the H-tree taps on the extracted delays
if {[env_var_equals ECO_TAP_TRIM 1]} {
  source $::env(FLOW_DIR)/scripts/route_eco_tap_trim.tcl
} elseif {[llength [get_cells -quiet htree_*]]} {
  set_dont_touch [get_cells htree_*]
}

# Keep the extracted parasitics for every net that repair leaves alone
# The resizer models the nets that it changes on Steiner trees. On the global-route source it builds
# them from the incremental global route, whose routes of the routed nets reach none of their loads
# on this database (RSZ-0074 on 20 nets in a row). The source is set by hand after the split, since
# the resizer takes a design with an unrouted net as unrouted and would time every net from wire
# load models (EST-0027).
est::set_parasitics_src placement

# Hold the nets that the global route left open, and free them after the repairs (eco_repair)
set held_nets {}

# Repair slew and capacitance with the flow's margins, on a wire model scaled to the extraction
# The top's routed channel nets carry more than twice the wire of their Steiner trees. On a 111 um
# span, net8302 extracts to 62 fF and 7.9 kohm against an estimate of 19 fF and 3.6 kohm, so with
# the platform's values repair_design judged 178 pins over the slew limit to be within it and left
# them. It runs with the signal wire's resistance and capacitance scaled by ECO_WIRE_SCALE, and the
# platform's values come back after it. Only the nets that it changes get estimates, so the scale
# reaches no other net. The explicit wire length stops the scaled model from calling every long net
# too long.
set slew_margin [expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 20}]
set cap_margin [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 20}]
set wire_scale [expr {[env_var_exists_and_non_empty ECO_WIRE_SCALE] ? $::env(ECO_WIRE_SCALE) : 2.5}]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $handle] -> resistance capacitance
close $handle
set_wire_rc -signal -resistance [expr {$resistance * $wire_scale}] -capacitance [expr {$capacitance * $wire_scale}]
if {![env_var_equals ECO_REPAIR_DESIGN 0]} {
  eco_repair [list repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length 1000 -verbose]
}
source $::env(PLATFORM_DIR)/setRC.tcl
eco_drv_report "repaired design, estimated"

# Repair setup at the slow corner and hold at the fast one
# Removing a buffer merges two nets, whose global routes then fail to join (GRT-0703), so the
# setup repair keeps every buffer.
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 10}]
set setup_arguments [list -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose]
if {[env_var_equals ECO_SETUP_SIZING_ONLY 1]} {
  lappend setup_arguments -skip_buffering -skip_gate_cloning
}
eco_repair [list repair_timing {*}$setup_arguments]
eco_repair [list repair_timing -hold -hold_margin $hold_margin -verbose]

# Repair hold on the shift paths, from the shift mode's SDC, with the ECO's margin
# The flow's margin of 20 ps covers the estimates ahead of routing. On extracted parasitics it took
# 509 shift hold buffers on the top, where sign-off found 9 endpoints short by at most 3.9 ps.
if {[env_var_exists_and_non_empty SHIFT_SDC] && [file exists $::env(SHIFT_SDC)]} {
  set flow_hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  source $::env(FLOW_DIR)/scripts/shift_hold.tcl
  set ::env(HOLD_SLACK_MARGIN) $flow_hold_margin
}
foreach corner $::env(CORNERS) {
  eco_report "repaired, estimated" $corner
}
eco_drv_report "repaired, estimated"
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
