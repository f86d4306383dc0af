source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
open_database $::env(ROUTE_SOURCE)
if {![grt::have_routes]} {
  error "$::env(ROUTE_SOURCE) holds no global routes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The top's core_clk trunk rule (flow/scripts/clock_trunk.tcl) doubles width
# and spacing on M5 to M7, which global route reserves. Drawn at double width,
# the trunk's wires met the normal-width vias and wires at their ends in shapes
# that are not rectangles, which the kit forbids on those layers
# (LEF58_RECTONLY): top_route_9b's first route kept 366 such markers on M5 and
# 3 on M6 from its fifth iteration on, and only they (run record
# top_route_9). The detailed route draws the trunk at each layer's own width
# and keeps the double spacing.
set trunk_rule [[ord::get_db_block] findNonDefaultRule core_clk_trunk]
if {$trunk_rule ne "NULL"} {
  foreach name {M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setWidth [$layer getWidth]
      puts "core_clk trunk rule on $name: width [$layer_rule getWidth], spacing [$layer_rule getSpacing]"
    }
  }
}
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
