# Route ECO hold repair

# Repair hold on the slew pass's route, in the functional and the shift mode, to ECO_HOLD_PASS_MARGIN.
# route_eco.tcl sources this in its hold pass, inside the incremental global route, and then
# legalizes the hold buffers and routes their nets.
#
# The slew pass splits clock nets after the repair pass's hold repair, and a split moves the clock
# of the registers behind its repeater against the registers on the other end of their paths.
#
# Hold repair puts no buffer where it would make setup fail at a loaded corner, so the session keeps
# both corners, as route_eco.tcl loads them.
est::set_parasitics_src placement
set held_nets {}
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_PASS_MARGIN] ? $::env(ECO_HOLD_PASS_MARGIN) : 5}]

# Repair the functional mode
puts "Route ECO: repairing hold to $hold_margin ps"
eco_repair [list repair_timing -hold -hold_margin $hold_margin -verbose]

# Repair the shift mode with the same margin
if {[env_var_exists_and_non_empty SHIFT_SDC] && [file exists $::env(SHIFT_SDC)]} {
  set flow_hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  source $::env(FLOW_DIR)/scripts/shift_hold.tcl
  set ::env(HOLD_SLACK_MARGIN) $flow_hold_margin
}

# Report the estimate and free the held nets
foreach corner $::env(CORNERS) {
  eco_report "hold repaired, estimated" $corner
}
eco_drv_report "hold repaired, estimated"
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
