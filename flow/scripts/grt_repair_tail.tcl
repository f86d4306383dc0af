# Setup and hold repair on global-route parasitics, then the stage's database:
# the tail of flow/scripts/global_route.tcl, and of flow/scripts/grt_repair.tcl
# at the top. It reads congestion_args from the script that sources it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
file delete $::hold_record
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
record_hold_buffers $before grt
# inside the incremental route, which must see the port buffers' new nets
# (made before it, they crashed the placer's update of the router's nets)
global_route -start_incremental
repair_port_hold grt_port
detailed_placement
global_route -end_incremental {*}$congestion_args -congestion_report_file [file join $::env(REPORTS_DIR) congestion_repair_timing.rpt]

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_design_area
report_stage grt_func
save_database 5_1_grt_func.odb
source $::env(PROJECT_DIR)/flow/scripts/report_paths.tcl
