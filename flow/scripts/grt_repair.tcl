# The top's global route, second stage: the balanced tree of
# flow/scripts/global_route.tcl (GRT_CLOCK_DB) routed again, then setup and
# hold repair as in the partition's single stage.
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl
set ::clock_tree_built 1
open_database $::env(GRT_CLOCK_DB)
set_dont_use $::env(PLACE_DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set congestion_args {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
  lappend congestion_args -allow_congestion
}
pin_access
global_route -congestion_iterations 30 -verbose {*}$congestion_args \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_grt_repair.rpt]
estimate_parasitics -global_routing
report_stage grt_clock_routed

source $::env(PROJECT_DIR)/flow/scripts/grt_repair_tail.tcl
