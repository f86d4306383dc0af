source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 3_2_scan_stitch.odb
set_dont_use $::env(PLACE_DONT_USE)

# port buffers, then the timing-driven placement
buffer_ports
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_database 3_3_place_gp.odb
