# Global-route capacity taken off each routing layer: ROUTING_LAYER_ADJUSTMENT
# on every signal layer, then ROUTING_LAYER_ADJUSTMENTS, pairs of a layer and
# a value, over it. Every stage that routes globally sources this file, since
# the adjustments are not kept in the database.
#
# The top's detailed route found 42,425 violations after its first iteration
# in top_route_8, 21,159 of them on M2 and 10,614 on M3, while M7 carried 0.5%
# of its capacity at global route (run record top_route_8). Taking more of M2
# and M3 away at global route sends the longer routes up, where the router has
# room, and leaves the lower layers to pin access.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  if {[info exists ::env(ROUTING_LAYER_ADJUSTMENTS)]} {
    set pairs $::env(ROUTING_LAYER_ADJUSTMENTS)
    if {[llength $pairs] % 2} {
      error "ROUTING_LAYER_ADJUSTMENTS is not a list of layer and value pairs: $pairs"
    }
    foreach {layer value} $pairs {
      set_global_routing_layer_adjustment $layer $value
      puts "layer adjustment: $layer $value"
    }
  }
}
