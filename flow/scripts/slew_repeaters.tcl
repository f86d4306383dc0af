# Repeaters on routed nets whose extracted slew misses the limit
#
# The placement estimate sees a net as its Steiner tree, so a net that the
# router took round a congested corridor keeps a slew that no repair before
# routing saw: on port_route_9 five nets from the transmit FIFO's read
# multiplexer, 80 um (half-perimeter) from their loads, were routed some
# 200 um round the replay macros and reached 0.618 ns at SS (run record
# port_route_9). repair_design, which buffers along the Steiner tree, does
# not mend such a net. This procedure puts one repeater on each net that still
# misses its slew limit on the extracted parasitics, halfway along the path
# that the net's global-route guides take from its driver to its farthest load,
# and hangs every load on the repeater, so that each half carries about a
# quarter of the wire's RC product. It is called between
# global_route -start_incremental and -end_incremental, so that both halves
# are routed again, and the caller legalizes the new cells.

# violating load pins from the timer's own report, every line read
proc slew_violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^Corner:} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)$} $line -> name]} {
      lappend pins $name
      continue
    }
    error "slew_repeaters: unread line in the slew report: $line"
  }
  return $pins
}

proc slew_box_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1 al
  lassign $b bx0 by0 bx1 by1 bl
  if {abs($al - $bl) > 1} {
    return 0
  }
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc slew_nearest_box {boxes x y} {
  set best -1
  set best_distance 1e18
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx + $dy < $best_distance} {
      set best_distance [expr {$dx + $dy}]
      set best $index
    }
    incr index
  }
  return $best
}

proc slew_center {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc slew_iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the point halfway along the guides' path from the driver to the farthest
# load, and that path's length, in database units
proc slew_path_midpoint {net driver_xy load_xys} {
  set boxes {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [[$guide getLayer] getRoutingLevel]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    error "slew_repeaters: net [$net getName] has no global-route guide"
  }
  set neighbours [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set neighbours $i {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[slew_box_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }
  # Dijkstra over the boxes' centres
  set source [slew_nearest_box $boxes {*}$driver_xy]
  set distance [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  set done [dict create]
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    lassign [slew_center [lindex $boxes $best]] bx by
    foreach next [dict get $neighbours $best] {
      if {[dict exists $done $next]} continue
      lassign [slew_center [lindex $boxes $next]] nx ny
      set d [expr {[dict get $distance $best] + abs($nx - $bx) + abs($ny - $by)}]
      if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $d
        dict set previous $next $best
      }
    }
  }
  set target ""
  foreach xy $load_xys {
    set box [slew_nearest_box $boxes {*}$xy]
    if {![dict exists $distance $box]} {
      error "slew_repeaters: the guides of net [$net getName] do not join its driver to a load"
    }
    if {$target eq "" || [dict get $distance $box] > [dict get $distance $target]} {
      set target $box
    }
  }
  set total [dict get $distance $target]
  set half [expr {$total / 2.0}]
  set node $target
  while {[dict exists $previous $node] && [dict get $distance $node] > $half} {
    set node [dict get $previous $node]
  }
  return [list {*}[slew_center [lindex $boxes $node]] $total]
}

# one repeater on each net with a slew miss; returns the repeaters' names
proc slew_repeaters {buffer_master} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "slew_repeaters: no master $buffer_master"
  }
  set nets [dict create]
  foreach name [slew_violating_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $port] != 1} {
        error "slew_repeaters: no single pin or port named $name"
      }
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] 1
  }
  set core [$block getCoreArea]
  set made {}
  set index 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "slew_repeaters: no database net $name"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [slew_iterm_xy $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        # a net that drives an output port keeps its port on the driver's side
        error "slew_repeaters: net $name drives port [$bterm getName]"
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      error "slew_repeaters: net $name has no driver or no load"
    }
    set load_xys {}
    foreach iterm $loads {
      lappend load_xys [slew_iterm_xy $iterm]
    }
    lassign [slew_path_midpoint $net $driver $load_xys] x y total
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y)))}]
    while {[$block findInst "slew_repeater$index"] ne "NULL"} {
      incr index
    }
    set inst_name "slew_repeater$index"
    set out_name "slew_repeater_net$index"
    # through the database, whose callbacks keep the timer's network in step
    set inst [odb::dbInst_create $block $master $inst_name]
    set out [odb::dbNet_create $block $out_name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set inst [$block findInst $inst_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "slew_repeaters: %s on %s (%d loads, guide path %.1f um) at (%.1f, %.1f) um" \
      $inst_name $name [llength $loads] [expr {$total / $scale}] [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
    lappend made $inst_name
  }
  puts "slew_repeaters: [llength $made] repeaters on [dict size $nets] nets"
  return $made
}
