source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl

# Hold repair on a routed level by threshold flavor alone
#
# The routed top's fourth pass kept hold misses of 13 ps or less (run record
# top_route_4): scan hops inside u_rx_merge between copies of one clock gate,
# at FF in both modes, where a register's output drives the next register's
# scan input with no cell between, and in shift mode the tlp_in_data inputs
# into tx_ingress, through their input and placement buffers. Buffers cannot
# be added without a second detailed route, so each cell on a path that misses
# hold, the launching register included, moves one threshold flavor slower
# (SL to L, L to R), and so does the register that captures it, whose hold
# time is shorter on the slower flavor (1.5 ps at a scan input at FF). Flavors of a cell share their layout, so no wire changes
# and the slew stage's parasitics (5_3_eco_vt.spef) stay valid.
#
# The stage runs in three steps, since one session holds one mode:
# ECO_HOLD_STEP=list times the stage's input (ECO_HOLD_SOURCE, by default the
# top's 5_4_eco_setup.odb) with the shift-mode constraints
# and writes the cells on its hold misses to 5_5_eco_hold_shift.txt;
# ECO_HOLD_STEP=swap times it with the flow's constraints (functional, with
# scan_en free, so that the scan hops are timed), moves the cells on those
# hold misses one flavor slower in each round, and the listed shift-mode
# cells to their slowest flavor at once, since this session cannot time
# them. After each round every moved cell that lies on the worst path of an
# endpoint whose setup slack is under ECO_HOLD_SETUP_MARGIN, or drives a net
# over its slew limit, goes back to its old flavor and moves no more.
# ECO_HOLD_STEP=report times the result in shift mode again and saves nothing.
# Clock-tree cells, clock gates, macros and the partitions keep their masters.
set ::clock_tree_built 1
set step $::env(ECO_HOLD_STEP)
# the stage's input, parasitics and result: those of the first pass unless
# ECO_HOLD_SOURCE, ECO_SPEF and ECO_HOLD_RESULT name others (the pass after
# the routed ECO stage)
set eco_source [expr {[info exists ::env(ECO_HOLD_SOURCE)] ? $::env(ECO_HOLD_SOURCE) : "5_4_eco_setup.odb"}]
set eco_result [expr {[info exists ::env(ECO_HOLD_RESULT)] ? $::env(ECO_HOLD_RESULT) : "5_5_eco_hold.odb"}]
set spef [file join $::env(RESULTS_DIR) [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_3_eco_vt.spef"}]]
set list_file [file join $::env(RESULTS_DIR) [file rootname $eco_result]_shift.txt]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]
set setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 20}]
set rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] ? $::env(ECO_HOLD_ROUNDS) : 3}]

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc open_shift_mode {name} {
  read_libraries shift
  read_db $::env(RESULTS_DIR)/$name
  read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/shift.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# a cell may move if it is a standard cell that is not part of a clock tree
proc may_move {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(ICG|DHL|DLL)} [$master getName]]} {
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

proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return NULL
}

# instances that drive a pin on the worst path of each endpoint with slack
# under the margin (in ps), by delay type, and the registers that capture them
proc cells_on_paths {delay margin} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      lappend names [[sta::sta_to_db_inst [get_cells -of_objects $end]] getName]
    }
  }
  return [lsort -unique $names]
}

# drivers of the nets with a pin over its slew limit, from the timer's report
proc slew_drivers {} {
  set file [file join $::env(REPORTS_DIR) eco_hold_slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set stream [open $file]
  set drivers {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "eco_hold: the violator report names $name, which the design lacks"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
      }
    }
  }
  close $stream
  return [lsort -unique $drivers]
}

proc worst {delay} {
  set path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $path]} {
    error "eco_hold: no $delay path to report"
  }
  return [format "%.1f ps" [get_property [lindex $path 0] slack]]
}

proc hold_by_corner {} {
  set line {}
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1]
    lappend line [format "%s %.1f ps" $corner [get_property [lindex $path 0] slack]]
  }
  return [join $line ", "]
}

if {$step eq "list"} {
  open_shift_mode $eco_source
  read_parasitics $spef
  set names [cells_on_paths min $hold_margin]
  puts "eco_hold list: shift-mode hold by corner: [hold_by_corner]; [sta::endpoint_violation_count min] endpoints missing"
  set stream [open $list_file w]
  foreach name $names {
    puts $stream $name
  }
  close $stream
  puts "eco_hold list: [llength $names] cells on shift-mode hold misses, written to $list_file"
  exit
}

if {$step eq "report"} {
  open_shift_mode $eco_result
  read_parasitics $spef
  puts "eco_hold report: shift-mode hold by corner: [hold_by_corner]; [sta::endpoint_violation_count min] endpoints missing; worst setup [worst max]"
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -format end
  report_stage eco_hold_shift
  exit
}

if {$step ne "swap"} {
  error "ECO_HOLD_STEP is $step, not list, swap or report"
}
if {![file exists $list_file]} {
  error "eco_hold: $list_file is missing; run ECO_HOLD_STEP=list first"
}
open_database $eco_source
read_parasitics $spef
report_stage eco_hold_before
puts "eco_hold before: hold by corner: [hold_by_corner]; worst setup [worst max]"

set stream [open $list_file]
set shift_cells [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream

set old_master [dict create]
set held [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set candidates [cells_on_paths min $hold_margin]
  if {$round == 1} {
    set candidates [lsort -unique [concat $candidates $shift_cells]]
  }
  set moved 0
  foreach name $candidates {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco_hold: $name is not in the design"
    }
    if {[dict exists $held $name] || ![may_move $inst]} continue
    set steps [expr {$round == 1 && $name in $shift_cells ? 2 : 1}]
    for {set i 0} {$i < $steps} {incr i} {
      set master [slower_master [[$inst getMaster] getName]]
      if {$master eq "NULL"} break
      if {![dict exists $old_master $name]} {
        dict set old_master $name [$inst getMaster]
      }
      $inst swapMaster $master
      if {$i == 0} {
        incr moved
      }
    }
  }
  # setup and slew: put back every moved cell on the worst path of an endpoint
  # under the setup margin, or driving a net over its slew limit
  set restored 0
  while {1} {
    set back 0
    foreach name [lsort -unique [concat [cells_on_paths max $setup_margin] [slew_drivers]]] {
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
  puts [format "eco_hold round %d: %d cells on missing paths, %d moved, %d put back for setup or slew, %d hold and %d setup endpoints missing" \
          $round [llength $candidates] $moved $restored [sta::endpoint_violation_count min] [sta::endpoint_violation_count max]]
  puts "eco_hold round $round: hold by corner: [hold_by_corner]; worst setup [worst max]"
  if {!$moved} break
}

set flavors [dict create]
dict for {name master} $old_master {
  set new [[[[ord::get_db_block] findInst $name] getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> from
  regexp {_ASAP7_75t_(\w+)$} $new -> to
  dict incr flavors "$from to $to"
}
puts "eco_hold: [dict size $old_master] cells on another flavor: $flavors"

check_placement -verbose
report_stage eco_hold
save_database $eco_result
