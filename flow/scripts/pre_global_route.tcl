# Global route settings

# Reserve less of each layer than the platform's 25%, where a level sets GRT_LAYER_ADJUSTMENT
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
  puts "Global route: layer adjustment $::env(GRT_LAYER_ADJUSTMENT) on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
