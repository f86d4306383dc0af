source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl
set ::clock_tree_built 1
# the routed database, or the partition's repaired one
if {[info exists ::env(FINAL_SOURCE)]} {
  open_database $::env(FINAL_SOURCE)
} else {
  open_database 5_2_route.odb
}

# fill
# Decap cells are left out, since cells placed after routing can break
# spacing to the wires beside them.
set fillers [lsearch -all -inline -not $::env(FILL_CELLS) DECAP*]
filler_placement $fillers
check_placement -verbose
global_connect

save_database 6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_hold_shares [file join $::env(REPORTS_DIR) hold_buffers.txt]

# extracted timing at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage final
source $::env(PROJECT_DIR)/flow/scripts/report_paths.tcl
