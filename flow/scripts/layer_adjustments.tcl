# Global-route capacity taken off each routing layer: ROUTING_LAYER_ADJUSTMENT
# on every signal layer, then ROUTING_LAYER_ADJUSTMENTS, pairs of a layer and
# a value, over it. Every stage that routes globally sources this file, since
# the adjustments are not kept in the database.
#
# The top's detailed route found 42,425 violations after its first iteration
# in top_route_8, 21,159 of them on M2 and 10,614 on M3, while M7 carried 0.5%
# of its capacity at global route (run record top_route_8). Taking more of M2
# and M3 away (0.5 and 0.35) was tried in top_route_9a: the guides moved up
# (M2 demand -34%, M7 from 0.5% to 4.0%), but the band under the partitions
# lost the horizontal capacity that it needs, long nets and the core_clk trunk
# took detours through the channels between partitions, and on the same tree
# database the worst setup slack before repair went from -363 to -777 ps and
# core_clk skew at the top's registers from 54 to 122 ps after the balance
# rounds (run record top_route_9). No level sets pairs now; the mechanism
# stays for a layer-by-layer setting that the band can bear.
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
