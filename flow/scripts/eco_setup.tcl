source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl

# Setup repair on the routed design by threshold flavor alone
#
# After detailed route the top still misses setup on a few hundred endpoints
# (run records top_route_3 and top_route_4), and the partition on a few
# (run record port_route_7). Each combinational cell on a
# path that misses moves one threshold flavor faster (R to L, L to SL) in a
# round; flavors of a cell share their layout, so no wire changes and the
# routed parasitics of the slew stage (5_3_eco_vt.spef) stay valid. After each
# round every cell that this stage moved and that now lies on a path with a
# hold miss, at any corner, goes back to its old flavor, and the design is
# timed again until no such cell is left; such a cell moves no more. Registers,
# clock-tree cells, macros and the partitions keep their masters. The stage stops when no path misses, no cell
# can move, or after ECO_SETUP_ROUNDS rounds, and reports what it moved.
# The input, parasitics and result of the first pass unless ECO_SETUP_SOURCE,
# ECO_SPEF and ECO_SETUP_RESULT name others (the pass after the routed ECO
# stage); ECO_SETUP_MARGIN takes in the paths within that many ps of a miss.
set ::clock_tree_built 1
set eco_source [expr {[info exists ::env(ECO_SETUP_SOURCE)] ? $::env(ECO_SETUP_SOURCE) : "5_3_eco_vt.odb"}]
set eco_result [expr {[info exists ::env(ECO_SETUP_RESULT)] ? $::env(ECO_SETUP_RESULT) : "5_4_eco_setup.odb"}]
set ::eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
open_database $eco_source
set spef [file join $::env(RESULTS_DIR) [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_3_eco_vt.spef"}]]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_stage eco_setup_before

set rounds [expr {[info exists ::env(ECO_SETUP_ROUNDS)] ? $::env(ECO_SETUP_ROUNDS) : 3}]
set path_limit [expr {[info exists ::env(ECO_SETUP_PATHS)] ? $::env(ECO_SETUP_PATHS) : 5000}]

proc faster_flavor {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return NULL
}

# a cell may move if it is a standard cell that neither stores nor drives a clock
proc may_move {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# instances on the worst path of each endpoint that misses, by delay type
proc cells_on_misses {delay limit} {
  set names {}
  # setup takes in the margin, in the libraries' unit (ps)
  set slack_max [expr {$delay eq "max" ? $::eco_setup_margin : 0}]
  foreach path [find_timing_paths -path_delay $delay -group_path_count $limit \
                  -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $names]
}

proc misses {delay} {
  return [sta::endpoint_violation_count $delay]
}

# the worst setup slack of each clock's group, in ps
proc group_slacks {} {
  set line {}
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach group [lsort $groups] {
    if {[catch {find_timing_paths -path_delay max -path_group $group -group_path_count 1} path]} {
      continue
    }
    if {[llength $path]} {
      lappend line [format "%s %.1f" $group [get_property [lindex $path 0] slack]]
    }
  }
  return [join $line ", "]
}
puts "eco_setup before: worst setup slack by group: [group_slacks]"

set old_master [dict create]
set held [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set candidates [cells_on_misses max $path_limit]
  set moved 0
  foreach name $candidates {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [dict exists $held $name] || ![may_move $inst]} continue
    set master [faster_flavor [[$inst getMaster] getName]]
    if {$master eq "NULL"} continue
    if {![dict exists $old_master $name]} {
      dict set old_master $name [$inst getMaster]
    }
    $inst swapMaster $master
    incr moved
  }
  # hold: put back every moved cell that now lies on a path with a hold miss
  set restored 0
  while {1} {
    set back 0
    foreach name [cells_on_misses min 100000] {
      if {![dict exists $old_master $name]} continue
      set inst [[ord::get_db_block] findInst $name]
      $inst swapMaster [dict get $old_master $name]
      dict unset old_master $name
      dict set held $name 1
      incr back
    }
    incr restored $back
    if {!$back} break
  }
  puts [format "eco_setup round %d: %d cells on missing paths, %d moved, %d put back for hold, %d setup and %d hold endpoints missing" \
          $round [llength $candidates] $moved $restored [misses max] [misses min]]
  puts "eco_setup round $round: worst setup slack by group: [group_slacks]"
  report_stage eco_setup_round$round
  if {!$moved} break
}

set flavors [dict create]
dict for {name master} $old_master {
  set new [[[[ord::get_db_block] findInst $name] getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> from
  regexp {_ASAP7_75t_(\w+)$} $new -> to
  dict incr flavors "$from to $to"
}
puts "eco_setup: [dict size $old_master] cells on another flavor: $flavors"

check_placement -verbose
report_stage eco_setup
save_database $eco_result
