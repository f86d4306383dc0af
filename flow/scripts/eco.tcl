source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl

# Repair on the extracted parasitics of the routed design, in the flow's
# constraints (functional, with scan_en free so that the scan hops are timed
# too). Global route judges the nets round the replay macros and the gated
# prefetch leaves shorter than extraction finds them, so the last slew,
# setup and hold misses show only here. Incremental global route stopped with
# GRT-0183 on this design, so after the edits every wire is taken off and the
# design is routed again from the start; the edits were made on the wires
# that sign-off extracts, and the router repeats most of them.
set ::clock_tree_built 1
open_database 5_2_route.odb
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

proc extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $stem.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# an earlier run of this stage leaves its buffers in the hold record, and
# they would be counted twice
set record [open $::hold_record]
set kept [lsearch -all -inline -not -index 2 [split [string trim [read $record]] "\n"] eco]
close $record
set record [open $::hold_record w]
puts -nonewline $record [join [lmap line $kept {string cat $line "\n"}] ""]
close $record

extract eco_before
report_stage eco_before

# repairs: electrical, setup, then hold with a margin for the route that follows
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set before [instance_names]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
record_hold_buffers $before eco
detailed_placement
check_placement -verbose
report_stage eco_repaired

# route again
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The repair adds some 500 hold buffers beside the macros, where the first
# route of the repaired design kept 80 gcells over capacity on M4 and M5 at
# the stage's layer adjustment of 0.25, and the router asked for 0.22.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ECO_LAYER_ADJUSTMENT)
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) maze_eco.log] \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  error "unrouted nets remain after the repair"
}
global_connect

extract eco_after
report_stage eco
report_design_area
save_database 5_3_eco.odb
