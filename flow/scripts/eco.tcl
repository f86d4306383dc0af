source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl

# Repair on extracted parasitics of the routed design, one mode a session.
# Global route judges the nets that detour round the replay macros shorter
# than extraction finds them, so the last slew, setup and hold misses show
# only here. The changed nets lose their wires and are routed again; every
# other wire stays.
#   ECO_MODE    func (slew, setup, then hold) or shift (hold only)
#   ECO_SOURCE  the routed database read
#   ECO_RESULT  the database written
set ::clock_tree_built 1
read_libraries
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
if {$::env(ECO_MODE) eq "func"} {
  read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/flow.sdc
} else {
  read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/shift.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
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

# each net's pins with their cells' masters and places, so that the nets an
# edit touched are found afterwards
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set stem eco_$::env(ECO_MODE)
extract ${stem}_before
report_stage ${stem}_before

set signatures [net_signatures]
global_route -start_incremental
set before [instance_names]
if {$::env(ECO_MODE) eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  set before_hold [instance_names]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  record_hold_buffers $before_hold $stem
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  record_hold_buffers $before $stem scan
}
detailed_placement
check_placement -verbose

# the nets whose pins were added, removed, resized or moved lose their wires
set block [ord::get_db_block]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco $::env(ECO_MODE): [expr {[dict size [instance_names]] - [dict size $before]}] cells added, $changed nets to route again"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_$stem.rpt]

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_${stem}_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) maze_$stem.log] \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas -report_file [file join $::env(REPORTS_DIR) ${stem}_antennas.log]] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  error "unrouted nets remain after the $::env(ECO_MODE) repair"
}
global_connect

extract ${stem}_after
report_stage $stem
report_design_area
save_database $::env(ECO_RESULT)
