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

# Output cones moved to their pins
# The global placement leaves the logic of a few outputs far from their pins
# when the registers behind them are pulled elsewhere: in a fresh placement
# of the partition the transmit FIFO's core-side control lay 68 um from
# txc_level, and the level's paths missed their 250 ps budget by 43.7 ps at
# global route. Where the configuration sets PIN_CLUSTER_PORTS, the cells of
# those outputs' fan-in cones back to their first registers, with the
# registers of PIN_CLUSTER_REGISTERS, are shifted together, keeping their
# arrangement, so that their centre lies at PIN_CLUSTER_TARGET (x and y in
# um), and each port buffer is put at its pin. The legalization below then
# makes room for them.
if {[info exists ::env(PIN_CLUSTER_PORTS)]} {
  set block [ord::get_db_block]
  set cluster [dict create]
  set cone [dict create]
  set port_buffers [dict create]
  set ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $::env(PIN_CLUSTER_PORTS) {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    incr ports
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "place.tcl: port $name has no driver"
    }
    dict set port_buffers [[$driver getInst] getName] [list $x $y]
    set pending [list [$driver getInst]]
    while {[llength $pending]} {
      set pending [lassign $pending inst]
      if {[dict exists $cluster [$inst getName]]} continue
      dict set cluster [$inst getName] $inst
      dict set cone [$inst getName] 1
      if {[$inst isFixed] || [string match {SDF*} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [[$iterm getNet] getFirstOutput]
        if {$source ne "NULL"} {
          lappend pending [$source getInst]
        }
      }
    }
  }
  if {!$ports} {
    error "place.tcl: no port matches PIN_CLUSTER_PORTS"
  }
  foreach inst [$block getInsts] {
    foreach pattern $::env(PIN_CLUSTER_REGISTERS) {
      if {[string match $pattern [$inst getName]]} {
        dict set cluster [$inst getName] $inst
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set moved 0
  dict for {name inst} $cluster {
    if {[dict exists $port_buffers $name] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr moved
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(PIN_CLUSTER_TARGET) target_x target_y
  set target_x [expr {$target_x * $dbu}]
  set target_y [expr {$target_y * $dbu}]
  set shift_x [expr {round($target_x - $sum_x / $moved)}]
  set shift_y [expr {round($target_y - $sum_y / $moved)}]
  dict for {name inst} $cluster {
    if {[$inst isFixed]} continue
    if {[dict exists $port_buffers $name]} {
      lassign [dict get $port_buffers $name] x y
      set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
      set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]))}]
    } else {
      lassign [$inst getLocation] x y
      set x [expr {$x + $shift_x}]
      set y [expr {$y + $shift_y}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "pin cluster: %d cells shifted by %.2f, %.2f um, %d port buffers at their pins" $moved \
    [expr {$shift_x / 1000.0}] [expr {$shift_y / 1000.0}] [dict size $port_buffers]]
  estimate_parasitics -placement
}

# The shifted group is legalized before the electrical repair. Repaired
# first, port_route_8 kept a buffer that repair put among the group's
# overlaps, and the legalization then moved it 70 um from its 20 loads, whose
# slew reached 0.587 ns after routing (run record port_route_8).
if {[info exists ::env(PIN_CLUSTER_PORTS)]} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set far 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 10.0} {
      incr far
    }
  }
  puts [format "pin cluster legalization: %d cells moved over 10 um, at most %.1f um" $far $worst]
  if {[info exists ::env(LEVEL_SPLIT_REGISTERS)]} {
    source $::env(PROJECT_DIR)/flow/scripts/level_split.tcl
    level_split $cone $port_buffers
    detailed_placement
  }
  estimate_parasitics -placement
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
