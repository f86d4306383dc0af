source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
read_flat_design $corner
require_annotation

# the endpoints that check_setup lists as unconstrained, and its report
proc unconstrained_endpoints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set names {}
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} {
    foreach line [lrange [split [string trim $report] "\n"] 1 end] {
      lappend names [string trim $line]
    }
    if {[llength $names] != $count} {
      error "check_setup listed [llength $names] endpoints against its count of $count"
    }
  } elseif {[string trim $report] ne ""} {
    error "check_setup report not understood: [string range $report 0 200]"
  }
  return $names
}

# Every endpoint carries a budget of the top's constraints. The partition's
# port exceptions then go through each copy's pins (set_false_path -through),
# and the timer counts an endpoint that only such a cut reaches as
# unconstrained, where it counts the top's own set_false_path -to as an
# exception: in shift mode, the 520 PIPE transmit outputs, which both levels'
# constraints cut (specification, Shift mode). Those are listed, not missed.
read_flat_constraints $mode {
  set ::open_by_top [unconstrained_endpoints]
}
set open_after [unconstrained_endpoints]
if {[llength $::open_by_top]} {
  puts "unconstrained by the top's constraints:\n  [join $::open_by_top "\n  "]"
  puts "item $mode $corner: [llength $::open_by_top] unconstrained endpoints"
  puts "miss $mode $corner: [llength $::open_by_top] unconstrained endpoints"
}
set cut {}
foreach name $open_after {
  if {$name ni $::open_by_top} {
    lappend cut $name
  }
}
if {[llength $cut]} {
  puts "cut by the partition's port exceptions through its pins:\n  [join $cut "\n  "]"
  puts "item $mode $corner: [llength $cut] endpoints cut by the partition's port exceptions"
}

# worst slack, and the paths behind it
set paths [file join $::env(CHECK_OUT) ${mode}_$corner.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
foreach {side check} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e-6} {
    error "no $check path found"
  }
  puts "item $mode $corner: worst $check slack [ps $slack] ps"
  if {$slack < 0} {
    puts "miss $mode $corner: $check slack [ps $slack] ps"
  }
}

# PIPE port paths alone, the figures that stand in for the command's items
# that count these budgets from the ideal pclk edge
foreach {direction way} {input from output to} {
  set ports [get_ports -quiet -filter "direction == $direction" pipe*]
  if {![llength $ports]} {
    error "no PIPE ${direction}s found"
  }
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -$way $ports -group_path_count 1 -endpoint_path_count 1] {
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "item $mode $corner: PIPE ${direction}s, no $check path"
    } else {
      puts "item $mode $corner: PIPE ${direction}s, worst $check slack [ps $worst] ps"
    }
  }
}
# the pclk chains' scan ports, whose budgets the command counts from the ideal
# pclk edge as well in the functional mode; in shift mode every chain is on
# scan_clk and none is listed
foreach {direction way clock_property} {input from startpoint_clock output to endpoint_clock} {
  set ports [get_ports -quiet -filter "direction == $direction" scan_*]
  if {![llength $ports]} {
    error "no scan ${direction}s found"
  }
  foreach {side check} {max setup min hold} {
    set worst ""
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -$way $ports -group_path_count [llength $ports] -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set clock [get_property $path_end $clock_property]
      if {$clock eq "" || ![string match pclk* [get_name $clock]]} continue
      incr count
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "item $mode $corner: pclk scan ${direction}s, no $check path"
    } else {
      puts "item $mode $corner: pclk scan ${direction}s, worst $check slack [ps $worst] ps on $count paths"
    }
  }
}
puts "done $mode $corner"
