source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl

# Buffer and sizing repair on the routed top, with an incremental route
#
# The flavor stages change no wire, so they cannot add the hold buffers that
# the last misses at FF need, nor mend a slow net (run records top_route_4 to
# top_route_7). This stage repairs on the slew stage's extracted parasitics
# and routes only the nets whose pins changed. It runs in two sessions, since
# one session holds one mode: ECO_ROUTE_STEP=shift adds hold buffers against
# the shift-mode constraints and saves 5_6_eco_shift.odb unlegalized;
# ECO_ROUTE_STEP=route repairs slew, setup and hold in the flow's constraints
# (scan_en free, so that scan hops are timed at the functional clocks),
# legalizes only new and resized cells, takes the wires off every net that
# touches them and routes again incrementally.
set ::clock_tree_built 1
set step $::env(ECO_ROUTE_STEP)
set spef [file join $::env(RESULTS_DIR) 5_3_eco_vt.spef]
set snapshot [file join $::env(RESULTS_DIR) 5_6_eco_snapshot.txt]
set hold_margin $::env(ECO_ROUTE_HOLD_MARGIN)
set setup_margin $::env(ECO_ROUTE_SETUP_MARGIN)

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The PIPE ports are timed from the ideal pclk edge here, since the top has
# no pclk register (review P15), so they show setup and hold misses of about
# 250 ps that flat timing does not have. Repair must not chase them.
proc hide_pipe_ports {} {
  set_false_path -from [get_ports -filter "direction == input" pipe*]
  set_false_path -to [get_ports -filter "direction == output" pipe*]
}

proc worst_by_corner {delay} {
  set line {}
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      error "eco_route: no $delay path at $corner"
    }
    lappend line [format "%s %.1f ps" $corner [get_property [lindex $paths 0] slack]]
  }
  return [join $line ", "]
}

proc summary {label} {
  puts "eco_route $label: setup [worst_by_corner max]; hold [worst_by_corner min];\
    [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints missing"
}

if {$step eq "shift"} {
  read_libraries shift
  read_db $::env(RESULTS_DIR)/5_5_eco_hold.odb
  read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/shift.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  read_parasitics $spef

  # masters and places before any edit, for the route step
  set stream [open $snapshot w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $stream

  set_dont_use $::env(PLACE_DONT_USE)
  summary "shift before"
  set before [instance_names]
  repair_timing -hold -hold_margin $hold_margin -verbose
  record_hold_buffers $before eco_route_shift scan
  summary "shift after"
  save_database 5_6_eco_shift.odb
  exit
}

if {$step ne "route"} {
  error "ECO_ROUTE_STEP is $step, not shift or route"
}
if {![file exists $snapshot]} {
  error "eco_route: $snapshot is missing; run ECO_ROUTE_STEP=shift first"
}
# The shift step's buffers split some nets, whose extracted parasitics then
# no longer fit (STA-1651); they are short, and the route below extracts anew.
open_database 5_6_eco_shift.odb
read_parasitics $spef
hide_pipe_ports
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/scripts/layer_adjustments.tcl
set_layer_adjustments
report_stage eco_route_before
summary before

# repairs: slew, setup, then hold with a margin for the route
# No buffer is removed, no gate cloned and no pin swapped, since nets whose
# pins change on an unchanged cell would keep wires that no longer fit them.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin -verbose
record_hold_buffers $before eco_route
summary repaired

# legalize new and resized cells only
set block [ord::get_db_block]
set old [dict create]
set stream [open $snapshot]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] < 5} continue
  lassign $line name master x y orient
  dict set old $name [list $master $x $y $orient]
}
close $stream
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old $name] && [lindex [dict get $old $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# take the wires off every net that touches a new, resized or moved cell
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old $name]} {
    lassign [dict get $old $name] master x y orient
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_route: $changed cells new, resized or moved, [dict size $nets] nets to route again"

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_route.rpt]

# The detailed router routes every net that has a guide, and the database
# keeps the global route's guides for all of them: on a copy of top_route_8
# it assigned tracks to every net again (71 min for its first iteration on six
# threads, 8,211 violations). With the guides taken off every net that keeps
# its wires, a trial on top_route_9b's database assigned 4 wires and read no
# violation in the first tenth of its first iteration; the untouched nets'
# wires stay as they are.
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]] || ![llength [$net getGuides]]} continue
  $net clearGuides
  incr cleared
}
puts "eco_route: guides kept on the [dict size $nets] nets to route, taken off $cleared others"
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_eco_route_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) maze_eco_route.log] \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas -report_file [file join $::env(REPORTS_DIR) eco_route_antennas.log]] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}
global_connect

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_after [file join $::env(RESULTS_DIR) 5_6_eco_route.spef]
write_spef $spef_after
read_parasitics $spef_after
summary after
report_stage eco_route
report_design_area
save_database 5_6_eco_route.odb
