source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
open_database $::env(ROUTE_SOURCE)
if {![grt::have_routes]} {
  error "$::env(ROUTE_SOURCE) holds no global routes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) maze.log] \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# antennas
# ASAP7 has no diode cell, so a net that breaks a rule gets jumpers and is
# routed again.
set antenna_rounds 0
while {[check_antennas -report_file [file join $::env(REPORTS_DIR) drt_antennas.log]] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
save_database 5_2_route.odb
