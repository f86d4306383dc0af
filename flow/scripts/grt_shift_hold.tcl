source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl

# shift-mode constraints on the built tree
# In shift mode one scan clock drives all three trees, so paths between the
# trees, which are asynchronous in functional mode, get hold checks against
# the skew between the trees. They are repaired here in a session of their own,
# because the shift clock replaces the functional clocks.
read_libraries shift
read_db $::env(RESULTS_DIR)/5_1_grt_func.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/scripts/layer_adjustments.tcl
set_layer_adjustments
estimate_parasitics -global_routing
report_stage grt_shift_before

# The functional stage's routes are kept, and only the nets that the repair
# adds or moves are routed again. In the partition's third pass this stage
# routed every net again, and one branch of the pclk tree above the gated
# transmit-stage and replay prefetch leaves then went round the replay
# macros: 303 ps of slew at two leaf buffers, against 62 ps on the functional
# stage's route, and those leaves arrived 90 ps after the rest once extracted.
global_route -start_incremental
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
record_hold_buffers $before grt_shift
repair_port_hold grt_shift_port
detailed_placement
check_placement -verbose
global_connect
# the top allows a few gcells over capacity here too (global_route.tcl)
set congestion_args {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
  lappend congestion_args -allow_congestion
}
global_route -end_incremental {*}$congestion_args -congestion_report_file [file join $::env(REPORTS_DIR) congestion.rpt]
estimate_parasitics -global_routing
report_stage grt_shift
write_guides [file join $::env(RESULTS_DIR) route.guide]
save_database 5_1_grt.odb
