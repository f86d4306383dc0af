source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl
set ::clock_tree_built 1
open_database 4_1_cts.odb
set_dont_use $::env(PLACE_DONT_USE)

if {[info exists ::env(CLOCK_EARLY_REGISTERS)]} {
  source $::env(PROJECT_DIR)/flow/scripts/clock_early.tcl
  clock_early
  detailed_placement
}
estimate_parasitics -placement

# electrical and setup repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold is repaired on global-route parasitics only, since the clock arrivals
# move by up to 100 ps from the placement estimate, and buffers added here
# would be found wrong there.

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_design_area
report_stage cts
save_database 4_cts.odb
source $::env(PROJECT_DIR)/flow/scripts/report_paths.tcl
