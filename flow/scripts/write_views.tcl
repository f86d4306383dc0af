source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner in the session: with both loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# the functional constraints, without a driving cell on the inputs
# Views after the clock tree count the port budgets from its mean arrival,
# and routed views take the extracted parasitics.
set timing_model 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
