source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl

# Slew repair on the routed design by threshold flavor alone
#
# Global route judges some nets shorter than extraction finds them, and the
# routed partition's fourth pass kept 12 pins over the 0.32 ns slew limit at
# SS, on three clock-gate enable nets that an AND3x1 drives to four gate copies
# across 75 um (run record port_route_4). Each driver of a net with a slew
# miss moves one threshold flavor faster (R to L, L to SL). Flavors of a cell
# share its layout, so the wires stay as they are and no route follows; the
# stage times the design again on the same parasitics after each round, and
# stops when no miss is left, no driver can move, or after three rounds.
# extract_parasitics drops the router's patches from the database, so that a
# database saved after it loses them (8,044 Min_Area markers on M2 and wires
# missing from the GDS at sign-off, in this stage's first run and in the third
# pass's repair stage). The stage therefore runs twice: ECO_VT_STEP=extract
# writes the routed design's parasitics and saves nothing, and
# ECO_VT_STEP=swap reads them with the database and saves the swapped design.
# The stage's input, parasitics and result are those of its first pass after
# the detailed route unless ECO_VT_SOURCE, ECO_SPEF and ECO_VT_RESULT name
# others: the pass after the routed ECO stage reads that stage's database and
# the parasitics it extracted, and has no extract step.
set ::clock_tree_built 1
set eco_source [expr {[info exists ::env(ECO_VT_SOURCE)] ? $::env(ECO_VT_SOURCE) : "5_2_route.odb"}]
set eco_result [expr {[info exists ::env(ECO_VT_RESULT)] ? $::env(ECO_VT_RESULT) : "5_3_eco_vt.odb"}]
open_database $eco_source
set spef [file join $::env(RESULTS_DIR) [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_3_eco_vt.spef"}]]
if {$::env(ECO_VT_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "eco_vt: wrote $spef"
  exit
}
if {$::env(ECO_VT_STEP) ne "swap"} {
  error "ECO_VT_STEP is $::env(ECO_VT_STEP), not extract or swap"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_stage eco_vt_before

# Sign-off's extraction reads slews a little above this stage's (four pins up
# to 0.3249 ns against 0.32 in top_route_4's sign-off, none over here), so the
# stage can aim ECO_VT_SLEW_MARGIN percent under the limit.
if {[info exists ::env(ECO_VT_SLEW_MARGIN)]} {
  set limit [expr {320.0 * (1.0 - $::env(ECO_VT_SLEW_MARGIN) / 100.0)}]
  set_max_transition $limit [current_design]
  puts "eco_vt: slew limit $limit ps, $::env(ECO_VT_SLEW_MARGIN)% under the library's 320 ps"
}

# the pins over their slew limit, read from the timer's violator report
proc slew_violators {} {
  set file [file join $::env(REPORTS_DIR) eco_vt_slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc faster_master {name} {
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

set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  puts [format "eco_vt round %d: %d pins over their slew limit" $round [llength $pins]]
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco_vt: the violator report names $name, which the design lacks"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set moved 0
  foreach name [lsort -unique $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set old [[$inst getMaster] getName]
    set master [faster_master $old]
    if {$master eq "NULL"} {
      # a driver on the fastest flavor gets a sharper input instead: the
      # cells that drive its inputs move (run record top_route_4: four pins
      # 5 ps over at sign-off behind BUFx3 SL drivers with 224 ps at their input)
      puts "eco_vt: $name ($old) has no faster flavor; the drivers of its inputs move"
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} continue
          set up [$other getInst]
          if {[[$up getMaster] getType] ne "CORE"} continue
          set up_master [faster_master [[$up getMaster] getName]]
          if {$up_master eq "NULL"} continue
          puts "eco_vt: [$up getName] [[$up getMaster] getName] -> [$up_master getName], driving $name"
          $up swapMaster $up_master
          incr moved
        }
      }
      continue
    }
    $inst swapMaster $master
    puts "eco_vt: $name $old -> [$master getName]"
    incr moved
  }
  incr swapped $moved
  if {!$moved} {
    break
  }
}
puts "eco_vt: $swapped drivers moved to a faster flavor, [llength [slew_violators]] pins over their slew limit left"

check_placement -verbose
report_stage eco_vt
save_database $eco_result
