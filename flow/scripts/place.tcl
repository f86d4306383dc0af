source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 3_3_place_gp.odb
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# electrical repair, legalization, then setup repair at the slow corner
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_database 3_place.odb
source $::env(PROJECT_DIR)/flow/scripts/report_paths.tcl
