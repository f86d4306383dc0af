source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl
set ::clock_tree_built 1
open_database 4_cts.odb
set_dont_use $::env(PLACE_DONT_USE)

# layers
# Signals route M2 to M5 and the clock trees M4 and M5, so the partition
# leaves M6 and above to the top.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/scripts/layer_adjustments.tcl
set_layer_adjustments

# At the top, a few gcells may stay over capacity after the congestion
# rounds; detailed route is left to clear them, and the report lists them.
# The partition allows it too: the corridor under its replay macros carries
# every horizontal net between the logic there and the right half, and its
# end at the macros' edge kept 13 to 60 gcells one or two tracks over after
# thirty rounds, which repeated at every incremental route of the stage.
# That holds for the incremental routes after each repair too: with the
# denser grid of b965d4e, the one after the first clock balance round stopped
# the stage with GRT-0116.
set congestion_args {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)]} {
  lappend congestion_args -allow_congestion
}
pin_access
global_route -congestion_iterations 30 -verbose {*}$congestion_args \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion.rpt]
estimate_parasitics -global_routing
report_stage grt_before_repair

# repair on global-route parasitics
# At the top, routed slews came out up to 41% above this stage's estimate
# (0.451 against the 0.32 ns limit, run record top_route_3), so a level may
# ask for a margin on slew and capacitance here.
set design_args {}
foreach {name flag} {REPAIR_SLEW_MARGIN -slew_margin REPAIR_CAP_MARGIN -cap_margin} {
  if {[info exists ::env($name)]} {
    lappend design_args $flag $::env($name)
  }
}
repair_design {*}$design_args
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_args -congestion_report_file [file join $::env(REPORTS_DIR) congestion_repair_design.rpt]

# Clock nets whose loads see too much slew on these parasitics get a buffer
# each (flow/scripts/clock_slew.tcl), at the top only, ahead of the balance
# rounds, which then measure the repaired tree.
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  source $::env(PROJECT_DIR)/flow/scripts/clock_slew.tcl
  foreach round {1 2 3} {
    estimate_parasitics -global_routing
    if {![repair_clock_slews $round]} {
      break
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$congestion_args -congestion_report_file [file join $::env(REPORTS_DIR) congestion_clock_slew.rpt]
  }
  estimate_parasitics -global_routing
  report_stage grt_clock_slew
}

# Early clock leaves lifted on these parasitics (flow/scripts/clock_balance.tcl),
# at the top only: each round measures again.
if {[info exists ::env(CLOCK_BALANCE_CLOCKS)]} {
  source $::env(PROJECT_DIR)/flow/scripts/clock_balance.tcl
  foreach round {1 2 3} {
    estimate_parasitics -global_routing
    if {![balance_clock_leaves $round]} {
      break
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$congestion_args -congestion_report_file [file join $::env(REPORTS_DIR) congestion_clock_balance.rpt]
  }
  estimate_parasitics -global_routing
  report_stage grt_clock_balance
}

# The top saves its balanced tree as a stage of its own (GRT_CLOCK_DB), since
# the rounds take most of an hour there; flow/scripts/grt_repair.tcl routes
# it again and repairs. The partition repairs in this session.
if {[info exists ::env(GRT_CLOCK_DB)]} {
  estimate_parasitics -global_routing
  report_design_area
  save_database $::env(GRT_CLOCK_DB)
} else {
  source $::env(PROJECT_DIR)/flow/scripts/grt_repair_tail.tcl
}
