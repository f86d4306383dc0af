source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 3_2_scan_stitch.odb
set_dont_use $::env(PLACE_DONT_USE)

# tie cells, one for each load, placed by the global placement
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [lindex [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]] 0]
repair_tie_fanout [lindex [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]] 0]

# port buffers, then the timing-driven placement
buffer_ports
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_database 3_3_place_gp.odb
