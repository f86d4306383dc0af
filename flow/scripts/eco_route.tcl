source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_edits.tcl
source $::env(PROJECT_DIR)/flow/scripts/slew_repeaters.tcl
source $::env(PROJECT_DIR)/flow/scripts/setup_isolate.tcl

# Buffer and sizing repair on the routed top, with an incremental route
#
# The flavor stages change no wire, so they cannot add the hold buffers that
# the last misses at FF need, nor mend a slow net (run records top_route_4 to
# top_route_7). This stage repairs on the slew stage's extracted parasitics
# and routes only the nets whose pins changed. It runs in three sessions:
# ECO_ROUTE_STEP=edit makes the netlist edits that the level's configuration
# asks for (flow/scripts/eco_edits.tcl) and saves 5_6_eco_edit.odb;
# ECO_ROUTE_STEP=shift adds hold buffers against the shift-mode constraints,
# since one session holds one mode, and saves 5_6_eco_shift.odb unlegalized;
# ECO_ROUTE_STEP=abstract gives each hardened block the abstract (LEF) that
# its own run wrote last (ECO_ROUTE_ABSTRACTS), in a session without the timer,
# and saves 5_6_eco_abstract.odb, so that the route below keeps out of the
# obstructions that sign-off compares (run record top_route_11);
# ECO_ROUTE_STEP=route repairs slew, setup and hold in the flow's constraints
# (scan_en free, so that scan hops are timed at the functional clocks),
# legalizes only new, resized and moved cells, takes the wires off every net
# that touches them or that an edit changed, and routes again incrementally.
set ::clock_tree_built 1
set step $::env(ECO_ROUTE_STEP)
set spef [file join $::env(RESULTS_DIR) 5_3_eco_vt.spef]
set snapshot [file join $::env(RESULTS_DIR) 5_6_eco_snapshot.txt]
set touched_file [file join $::env(RESULTS_DIR) 5_6_eco_nets.txt]
set hold_margin $::env(ECO_ROUTE_HOLD_MARGIN)
set setup_margin $::env(ECO_ROUTE_SETUP_MARGIN)

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The PIPE ports, and in the functional mode the pclk chains' scan ports, are
# timed from the ideal pclk edge here, since the top has no pclk register
# (review P15), so they show setup and hold misses of about 250 ps that flat
# timing does not have (top_route_10: scan_out[2] -59.1 ps here, +376.8 ps
# flat). Repair must not chase them.
proc hide_pipe_ports {} {
  set_false_path -from [get_ports -filter "direction == input" pipe*]
  set_false_path -to [get_ports -filter "direction == output" pipe*]
  set_false_path -from [get_ports $::pclk_scan_inputs]
  set_false_path -to [get_ports $::pclk_scan_outputs]
}
# the chains that the functional constraints put on pclk clocks
proc pclk_scan_ports {} {
  set ::pclk_scan_inputs {}
  set ::pclk_scan_outputs {}
  foreach port [get_ports scan_in*] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]} $name -> index
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    if {[llength $paths] && [string match pclk* [get_name [get_property [lindex $paths 0] startpoint_clock]]]} {
      lappend ::pclk_scan_inputs $name
      lappend ::pclk_scan_outputs "scan_out\[$index\]"
    }
  }
  if {![llength $::pclk_scan_inputs]} {
    error "eco_route: no scan input on a pclk clock"
  }
  puts "eco_route: pclk chains' scan ports [join $::pclk_scan_inputs { }]"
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

# The edits are made in a session of their own, without the timer: in the
# session that times the shift mode, edits through the database alone left the
# timer's graph with pins of removed cells, and the hold repair then crashed.
if {$step eq "edit"} {
  read_db $::env(RESULTS_DIR)/5_5_eco_hold.odb
  # masters and places before any edit, for the route step
  set stream [open $snapshot w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $stream
  eco_edits
  eco_write_touched $touched_file
  save_database 5_6_eco_edit.odb
  exit
}

if {$step eq "shift"} {
  if {![file exists $snapshot]} {
    error "eco_route: $snapshot is missing; run ECO_ROUTE_STEP=edit first"
  }
  read_libraries shift
  read_db $::env(RESULTS_DIR)/5_6_eco_edit.odb
  read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/shift.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  # the edited nets no longer match their extracted parasitics (STA-1651);
  # the route step extracts them anew
  read_parasitics $spef

  set_dont_use $::env(PLACE_DONT_USE)
  summary "shift before"
  set before [instance_names]
  repair_timing -hold -hold_margin $hold_margin -verbose
  record_hold_buffers $before eco_route_shift
  summary "shift after"
  save_database 5_6_eco_shift.odb
  exit
}

# Swap each block's instances to a master read from its current LEF: the old
# master goes once nothing uses it, by way of a copy under a second name,
# since a master keeps the name it was read with.
proc swap_abstract {lef_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set file [open $lef_file]
  set text [read $file]
  close $file
  if {![regexp {\nMACRO (\S+)\n} $text -> name]} {
    error "eco_route: no MACRO in $lef_file"
  }
  set old [$db findMaster $name]
  if {$old eq "NULL"} {
    error "eco_route: the database has no master $name"
  }
  set insts {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $old} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    error "eco_route: no instance of $name"
  }
  set describe {{master} {
    set boxes {}
    foreach box [$master getObstructions] {
      lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return "[$master getWidth] x [$master getHeight], [llength [$master getMTerms]] pins, obstructions [lsort -unique $boxes]"
  }}
  puts "eco_route: $name before: [apply $describe $old]"
  set temporary_file [file join $::env(OBJECTS_DIR) ${name}_abstract_swap.lef]
  set stream [open $temporary_file w]
  puts -nonewline $stream [string map [list "\nMACRO $name\n" "\nMACRO ${name}__swap\n" "\nEND $name\n" "\nEND ${name}__swap\n"] $text]
  close $stream
  read_lef $temporary_file
  set temporary [$db findMaster ${name}__swap]
  foreach inst $insts {
    if {![$inst swapMaster $temporary]} {
      error "eco_route: [$inst getName] does not take the master of $lef_file"
    }
  }
  odb::dbLib_destroy [$old getLib]
  read_lef $lef_file
  set new [$db findMaster $name]
  foreach inst $insts {
    if {![$inst swapMaster $new]} {
      error "eco_route: [$inst getName] does not take the master of $lef_file"
    }
  }
  odb::dbLib_destroy [$temporary getLib]
  puts "eco_route: $name after: [apply $describe $new] ([llength $insts] instances)"
}

if {$step eq "abstract"} {
  read_db $::env(RESULTS_DIR)/5_6_eco_shift.odb
  if {[info exists ::env(ECO_ROUTE_ABSTRACTS)]} {
    foreach lef_file $::env(ECO_ROUTE_ABSTRACTS) {
      swap_abstract $lef_file
    }
  }
  save_database 5_6_eco_abstract.odb
  exit
}

if {$step ne "route"} {
  error "ECO_ROUTE_STEP is $step, not edit, shift, abstract or route"
}
if {![file exists $snapshot]} {
  error "eco_route: $snapshot is missing; run ECO_ROUTE_STEP=edit first"
}
# The shift step's buffers split some nets, whose extracted parasitics then
# no longer fit (STA-1651); they are short, and the route below extracts anew.
open_database 5_6_eco_abstract.odb
read_parasitics $spef
if {[info exists ::env(ECO_ROUTE_HIDE_PIPE)] && $::env(ECO_ROUTE_HIDE_PIPE)} {
  pclk_scan_ports
  hide_pipe_ports
}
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
# The incremental global route takes as changed only the nets whose pins
# change in this session. The nets that the edit step and the shift step
# changed or made, in sessions of their own, keep the guides of their old pins
# or have none, so the first full run routed them short and ended with
# unrouted nets after a clean detailed route. Each of them (the edit step's
# list, and every net on a cell that is not in the snapshot as it stands)
# has its pins taken off and put back here, which marks it changed.
set snapshot_cells [dict create]
set stream [open $snapshot]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] >= 5} {
    dict set snapshot_cells [lindex $line 0] [lrange $line 1 3]
  }
}
close $stream
set to_mark [dict create]
foreach name [eco_read_touched $touched_file] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    dict set to_mark $name $net
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $snapshot_cells $name] &&
      [dict get $snapshot_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set to_mark [$net getName] $net
    }
  }
}
dict for {name net} $to_mark {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
set marked [dict size $to_mark]
puts "eco_route: $marked nets of the edit and shift steps marked changed for the global route"
# a slew margin, since the route below changes every wire
repair_design -slew_margin $::env(ECO_ROUTE_SLEW_MARGIN)
if {[info exists ::env(ECO_SLEW_REPEATER_BUFFER)]} {
  slew_repeaters $::env(ECO_SLEW_REPEATER_BUFFER)
}
# The new buffers' nets have no extracted parasitics until the route below,
# and a driver's net keeps its old wire there, so the repair counts the
# driver's old load (flow/scripts/setup_isolate.tcl).
if {[info exists ::env(ECO_SETUP_ISOLATE_BUFFER)]} {
  setup_isolate $::env(ECO_SETUP_ISOLATE_BUFFER) $::env(ECO_SETUP_ISOLATE_SLEW) $setup_margin
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin -verbose
record_hold_buffers $before eco_route
summary repaired

# legalize new, resized and moved cells only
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
  if {[dict exists $old $name] && [lrange [dict get $old $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
set edited 0
foreach name [eco_read_touched $touched_file] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $nets $name]} continue
  dict set nets $name $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr edited
}
puts "eco_route: $changed cells new, resized or moved, [dict size $nets] nets to route again ($edited more from the shift step's edits)"

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_route.rpt]

# The detailed router routes every net that has a guide, and the database
# keeps the global route's guides for all of them: on a copy of top_route_8
# it assigned tracks to every net again (71 min for its first iteration on six
# threads, 8,211 violations). With the guides taken off every net that keeps
# its wires, a trial on top_route_9b's database assigned 4 wires; on
# top_route_10 that run read 2,187 violations after its first iteration (22
# min on fourteen threads, 1,458 of them M2 spacing, 616 M1 spacing) and
# 2,108 at 80% of its second, so it was stopped. Where those violations lay
# was not read; the router does not take up the wires of a net without a
# guide, so it cannot clear a violation against one.
# With ECO_ROUTE_ALL_WIRES set, every signal net's wires go and the global
# route's guides stay, so that the router routes the whole top again from
# the same global route, as its first detailed route did.
if {[info exists ::env(ECO_ROUTE_ALL_WIRES)] && $::env(ECO_ROUTE_ALL_WIRES)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![llength [$net getGuides]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_route: wires taken off all $destroyed routed signal nets; guides kept"
} else {
  set cleared 0
  foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]] || ![llength [$net getGuides]]} continue
    $net clearGuides
    incr cleared
  }
  puts "eco_route: guides kept on the [dict size $nets] nets to route, taken off $cleared others"
}
# Nets between a buffer of the shift step and a cell beside it, all of whose
# pins lie in one gcell, get no guide from the incremental global route even
# when marked changed (11 such nets on top_route_10). Each gets the guides
# that a full global route gives a local net: the gcells around its pins, on
# M1 to M3.
proc guide_local_net {net} {
  set tech [ord::get_db_tech]
  set step [dbu 0.57]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x0 [expr {(int($x0) / $step - 1) * $step}]
  set y0 [expr {(int($y0) / $step - 1) * $step}]
  set x1 [expr {(int($x1) / $step + 2) * $step}]
  set y1 [expr {(int($y1) / $step + 2) * $step}]
  foreach name {M1 M2 M3} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
set local 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
  guide_local_net $net
  incr local
}
puts "eco_route: guides made for $local local nets"

# every net of two pins or more needs a guide or its wires before the
# detailed route, which takes more than an hour on the whole top
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unguided [$net getName]
}
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] nets with neither wires nor guides, first [lrange $unguided 0 9]"
}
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
  # kept for reading: the first full run lost a clean route of 1 h 45 min here
  save_database 5_6_eco_route_open.odb
  error "eco_route: unrouted nets remain (database kept as 5_6_eco_route_open.odb)"
}
global_connect
# Saved before the extraction, which takes the router's patches off the
# wires: port_route_9e's database, saved after it, streamed a GDS that lacked
# six of its M2 shapes (sign-off's lvs item gds/wires).
save_database 5_6_eco_route.odb

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_after [file join $::env(RESULTS_DIR) 5_6_eco_route.spef]
write_spef $spef_after
read_parasitics $spef_after
summary after
report_stage eco_route
report_design_area
