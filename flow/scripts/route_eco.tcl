# Post-route timing repair

# Repair the setup and hold misses that remain after detailed routing, on extracted parasitics, then
# reroute only the nets whose pins moved. The flow runs this ahead of filler placement, so that a
# change here reruns only that step on the saved detailed route.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Extract and report the routed timing
proc eco_extract_and_report {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "Route ECO: %s, setup WNS %.1f ps, hold WNS %.1f ps, %d setup and %d hold endpoints failing" \
    $label $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  return [list $setup $hold]
}
lassign [eco_extract_and_report "routed"] setup hold
if {$setup >= 0 && $hold >= 0} {
  puts "Route ECO: nothing to repair"
  return
}

# Record every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted parasitics, inside an incremental global route with the level's settings
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/scripts/pre_global_route.tcl
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 2 -sequence "sizeup,swap,buffer" -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement

# Unroute the nets of every new, resized or moved instance
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route ECO: [dict size $touched] nets to route again"
# Leave any congestion of the guides to detailed routing, which reports every violation it keeps
global_route -end_incremental -allow_congestion

# Route the changed nets and check the result
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "Route ECO: nets left unrouted"
}
eco_extract_and_report "after the ECO"
