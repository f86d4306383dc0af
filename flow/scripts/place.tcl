source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 3_3_place_gp.odb
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# padding of CELL_PAD_IN_SITES_DETAIL_PLACEMENT sites on each side in the
# legalizations of this stage (see flow/scripts/place_global.tcl)
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) > 0} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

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
