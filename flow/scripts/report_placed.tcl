# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_6_place_repair_timing.odb
if {![file exists $::env(RESULTS_DIR)/$stage]} {
  set stage 3_place.odb
}
load_design $stage 3_place.sdc

# Read the level's own SDC, as sign-off will
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

set level $::env(DESIGN_NAME)
set out_dir $::env(WORK_HOME)
set block [ord::get_db_block]

# Count cells by kind and threshold voltage
set counts [dict create cells 0 flops 0 plain_flops 0 clock_gates 0 macros 0 buffers 0 taps 0 SL 0 L 0 R 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} { dict incr counts flops }
  if {[string match DFF* $name]} { dict incr counts plain_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr counts $vt }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]

# Report setup slack, which the slow corner sets, and hold slack
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/placed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/placed_electrical.rpt

# Write the summary
set summary [open $out_dir/placed_summary.txt w]
foreach {key value} [list \
    level $level stage $stage \
    cells [dict get $counts cells] flops [dict get $counts flops] plain_flops [dict get $counts plain_flops] \
    clock_gates [dict get $counts clock_gates] macros [dict get $counts macros] taps [dict get $counts taps] \
    buffers [dict get $counts buffers] \
    lvt_cells [dict get $counts L] rvt_cells [dict get $counts R] slvt_cells [dict get $counts SL] \
    slvt_pct [format %.1f $slvt_share] \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] utilization_pct [format %.1f $utilization] \
    setup_wns_ps [format %.1f $wns] setup_tns_ps [format %.1f $tns] hold_wns_ps [format %.1f $hold_wns]] {
  puts $summary "$key $value"
  puts "Placed $level: $key $value"
}
close $summary

# Keep the placed database and a DEF for the floorplan check
write_db $out_dir/placed.odb
write_sdc -no_timestamp $out_dir/placed.sdc
write_def $out_dir/placed.def
