source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set trees {pclk0 pclk1 pclk2 pclk3 core_clk}
set roots [concat $trees reg_clk]
# The requirements' limits on pclk and core_clk (specification, Clock
# trees): insertion from the top pin at most 600 ps and skew at most 100 ps
# over the registers' clock pins, in the functional mode. Each reorder
# macro's clock pin is scheduled about 50 ps ahead of its input registers, so
# the macros' pins are held instead to a window from CLOCK_MACRO_LEAD ps
# before the earliest register to the latest register. In shift mode every
# tree carries scan_clk, which the requirements name as a clock of its own
# without an insertion limit: the figures are recorded there, and the spread
# between the trees is judged by shift-mode hold.
set max_insertion [expr {[info exists ::env(CLOCK_TREE_MAX_INSERTION)] ? $::env(CLOCK_TREE_MAX_INSERTION) : 600.0}]
set max_skew [expr {[info exists ::env(CLOCK_TREE_MAX_SKEW)] ? $::env(CLOCK_TREE_MAX_SKEW) : 100.0}]
set macro_lead [expr {[info exists ::env(CLOCK_MACRO_LEAD)] ? $::env(CLOCK_MACRO_LEAD) : 70.0}]
set limited [expr {$mode eq "func"}]

# clock-path slew limits as the SDC sets them, by clock name
set slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    if {![string is double -strict $value]} {
      error "set_max_transition $args is not understood"
    }
    foreach object $objects {
      if {[catch {sta::get_name $object} name]} {
        set name *
      }
      dict set ::slew_limits $name $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

read_flat_design $corner
require_annotation
read_flat_constraints $mode
sta::worst_slack_cmd max

# The functional clock ports behind a pin, found back through wires and cell
# arcs. In shift mode this still names the tree, since every root mux keeps its
# functional input.
set behind [dict create]
proc ports_behind {vertex} {
  global behind
  if {[dict exists $behind $vertex]} {
    return [dict get $behind $vertex]
  }
  set found {}
  set pin [$vertex pin]
  if {[$pin is_top_level_port]} {
    set found [list [get_full_name $pin]]
  }
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {wire combinational}} continue
    foreach port [ports_behind [lindex [[$edge from_pin] vertices] end]] {
      if {$port ni $found} {
        lappend found $port
      }
    }
  }
  $edges finish
  dict set behind $vertex $found
  return $found
}

proc tree_of {vertex} {
  lmap port [ports_behind $vertex] {
    if {$port in $::roots} {
      set port
    } else {
      continue
    }
  }
}

# the edge that clocks a register or macro pin, from its clock-to-output or
# setup arcs; empty for a pin that clocks nothing
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# late insertion delay of each clock at a pin, from its source edge at the port
proc late_latency {vertex edge} {
  set found [dict create]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
    if {$kind ne "prop"} {
      error "$clock is not propagated at [get_full_name [$vertex pin]]"
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# every register and macro clock pin, by tree; a two-port macro's write clock
# has no clock-to-output arc, so its setup arcs name it instead
set clock_pins [all_registers -clock_pins]
set known [dict create]
foreach pin $clock_pins {
  dict set known $pin 1
}
foreach macro $macro_cells {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $macro"]] {
    if {[dict exists $known $pin] || [active_edge [lindex [$pin vertices] 0]] eq ""} continue
    lappend clock_pins $pin
    dict set known $pin 1
  }
}

set sinks [dict create]
set unclocked [dict create]
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set tree [tree_of $vertex]
  if {[llength $tree] != 1} {
    error "[get_full_name $pin] has clock roots '$tree'"
  }
  if {$tree ni $trees} continue
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set latencies [late_latency $vertex $edge]
  if {[dict size $latencies] != 1} {
    dict lappend unclocked $tree [get_full_name $pin]
    continue
  }
  set macro [expr {[get_property [$pin instance] ref_name] in $macro_cells}]
  dict lappend sinks $tree [list [sta::time_sta_ui [lindex $latencies 1]] [lindex $latencies 0] [get_full_name $pin] $macro]
}

foreach tree $trees {
  set label "$mode $corner $tree"
  if {[dict exists $unclocked $tree]} {
    set missing [dict get $unclocked $tree]
    puts "miss $label: [llength $missing] clock pins with no single clock, first [lindex $missing 0]"
  }
  if {![dict exists $sinks $tree]} {
    puts "miss $label: no clock pins found"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $sinks $tree]]
  lassign [lindex $sorted 0] earliest clock earliest_pin
  lassign [lindex $sorted end] latest clock latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "item %s: clock %s, %d clock pins, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $label $clock [llength $sorted] $latest $latest_pin $earliest $earliest_pin $skew]

  # registers alone, against the skew limit; macros against their window
  set registers [lmap sink $sorted {if {[lindex $sink 3]} continue; lindex $sink 0}]
  set macros [lmap sink $sorted {if {![lindex $sink 3]} continue; set sink}]
  if {![llength $registers]} {
    puts "miss $label: no register clock pins found"
    continue
  }
  set first [lindex $registers 0]
  set last [lindex $registers end]
  set register_skew [expr {$last - $first}]
  puts [format "item %s: %d registers, %.1f to %.1f ps, skew %.1f ps" $label [llength $registers] $first $last $register_skew]
  if {[llength $macros]} {
    lassign [lindex $macros 0] macro_first - macro_first_pin
    lassign [lindex $macros end] macro_last - macro_last_pin
    set lead [expr {$first - $macro_first}]
    puts [format "item %s: %d macro clock pins, %.1f ps at %s to %.1f ps at %s, the earliest %.1f ps %s the earliest register" \
      $label [llength $macros] $macro_first $macro_first_pin $macro_last $macro_last_pin [expr {abs($lead)}] \
      [expr {$lead >= 0 ? "ahead of" : "after"}]]
  }
  if {!$limited} {
    puts "item $label: insertion and skew recorded; the limits bind the functional clocks"
  } else {
    if {$latest > $max_insertion} {
      puts [format "miss %s: insertion %.1f ps over %.0f" $label $latest $max_insertion]
    }
    if {$register_skew > $max_skew} {
      puts [format "miss %s: register skew %.1f ps over %.0f" $label $register_skew $max_skew]
    }
    set early [lmap sink $macros {if {[lindex $sink 0] >= $first - $macro_lead} continue; lindex $sink 2}]
    set late [lmap sink $macros {if {[lindex $sink 0] <= $last} continue; lindex $sink 2}]
    if {[llength $early]} {
      puts [format "miss %s: %d macro clock pins more than %.0f ps ahead of the earliest register, first %s" \
        $label [llength $early] $macro_lead [lindex $early 0]]
    }
    if {[llength $late]} {
      puts [format "miss %s: %d macro clock pins after the latest register, first %s" $label [llength $late] [lindex $late 0]]
    }
  }

  # slew at every pin of the tree, where the SDC limits it
  set limit ""
  foreach name [list * $clock] {
    if {[dict exists $slew_limits $name] && ($limit eq "" || [dict get $slew_limits $name] < $limit)} {
      set limit [dict get $slew_limits $name]
    }
  }
  if {$limit eq ""} {
    puts "item $label: the SDC sets no clock-path slew limit"
    continue
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach vertex [dict keys $behind] {
    if {[tree_of $vertex] ne $tree} continue
    if {![sta::is_clock [$vertex pin]]} continue
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name [$vertex pin]]
    }
  }
  puts [format "item %s: clock-path slew worst %.1f ps at %s, limit %s ps, %d pins over" $label $worst $worst_pin $limit $over]
  if {$over} {
    puts [format "miss %s: %d clock-path pins over the %s ps slew limit, worst %.1f ps" $label $over $limit $worst]
  }
}
# across the trees: in shift mode one clock reaches all five
set all {}
foreach tree $trees {
  if {![dict exists $sinks $tree]} continue
  foreach sink [dict get $sinks $tree] {
    if {![lindex $sink 3]} {
      lappend all [lindex $sink 0]
    }
  }
}
if {$mode eq "shift" && [llength $all]} {
  set all [lsort -real $all]
  puts [format "item %s %s: registers of all five trees %.1f to %.1f ps, spread %.1f ps" $mode $corner \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}
puts "done $mode $corner"
