source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 3_2_scan_stitch.odb
set_dont_use $::env(PLACE_DONT_USE)

# tie cells, one for each load, placed by the global placement
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [lindex [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]] 0]
repair_tie_fanout [lindex [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]] 0]

# port buffers, then the timing-driven placement
# CELL_PAD_IN_SITES_GLOBAL_PLACEMENT sites on each side of every cell keep
# room for pin access between neighbours. The top's first detailed-route
# iteration in top_route_8 found 8,577 end-of-line keep-out, 5,490 short and
# 1,814 end-of-line violations on M2, most of them in the dense band of logic
# under the partitions, while the top's cells fill about 15% of the free core.
set padding 0
if {[info exists ::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]} {
  set padding $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
buffer_ports
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $padding -pad_right $padding
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_database 3_3_place_gp.odb
