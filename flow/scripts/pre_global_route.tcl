# Global route settings

# Reserve less of each layer than the platform's 25%, where a level sets GRT_LAYER_ADJUSTMENT
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
  puts "Global route: layer adjustment $::env(GRT_LAYER_ADJUSTMENT) on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# Give the legalizer after global-route repair the level's reach
# The stock step legalizes with the default reach of 27 um. At the top, a repair buffer that lands
# over a partition lies further than that from a free row, and legalization stopped on DPL-0036
# (wire9077, top_clock_1's global route).
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)] && [info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args {*}$::env(DETAIL_PLACEMENT_ARGS)
    }
    puts "Global route: detailed_placement $args"
    ::detailed_placement_stock {*}$args
  }
}
