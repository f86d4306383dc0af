# The top's global route, second stage: the balanced tree of
# flow/scripts/global_route.tcl (GRT_CLOCK_DB) on that stage's own routes,
# then setup and hold repair as in the partition's single stage.
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl
set ::clock_tree_built 1
open_database $::env(GRT_CLOCK_DB)
set_dont_use $::env(PLACE_DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/scripts/layer_adjustments.tcl
set_layer_adjustments
set congestion_args {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
  lappend congestion_args -allow_congestion
}
# The clock stage's routes are kept: the database carries its guides, which
# the router reads back as routes. Routed again from nothing (the first run of
# this stage, run record top_route_4), the balanced tree's nets took other
# paths: core_clk at SS reached 477.4 to 689.7 ps (skew 212.3) against 482.2
# to 578.2 (96.0) on the clock stage's routes, and setup fell from -286.2 to
# -1299.0 ps.
if {![grt::have_routes]} {
  error "grt_repair: $::env(GRT_CLOCK_DB) carries no global routes"
}
estimate_parasitics -global_routing
report_stage grt_clock_routed

source $::env(PROJECT_DIR)/flow/scripts/grt_repair_tail.tcl
