# Netlist edits of the routed-database ECO (flow/scripts/eco_route.tcl),
# made in a session of their own ahead of its shift-mode hold repair, so that
# the repair sees them. Each edit names the nets whose pins it changes in
# ::eco_touched; the route step takes their wires off and routes them again,
# beside the nets of every new, resized or moved cell. Each edit is chosen by
# the level's configuration and reports what it changed; one that finds
# nothing of what it expects stops the stage.

set ::eco_touched [dict create]

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc eco_input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_edits: no instance $name"
  }
  return $inst
}

# A buffer out of its net: its loads move to its input net, and the buffer and
# its output net go.
proc eco_remove_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $out eq "NULL"} {
    error "eco_edits: buffer [$inst getName] is not connected on both sides"
  }
  if {[llength [$out getBTerms]]} {
    error "eco_edits: buffer [$inst getName] drives a port"
  }
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  eco_touch $in
}

# 1. Hold buffers on the pclk chains' scan inputs. In the functional mode the
# top has no pclk register, so the flow timed these inputs from the ideal pclk
# edge and its repair added ten or more hold buffers to each (up to 14 cells
# across 240 um, run record top_route_10), which flat timing, counted from the
# partitions' pclk registers, read as a setup miss of -77.6 ps at SS; it read
# 184 to 256 ps of hold at FF on those paths. The flow's constraints now
# leave their functional hold to flat timing, as for the PIPE inputs, and the
# shift-mode session below repairs their hold in shift mode. Each buffer
# whose name the hold repair gave (hold*) goes from the chain between the port
# and the first cell that is not a buffer; the other buffers (the port buffer,
# the placer's repeaters) stay.
proc eco_remove_port_hold_chain {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_edits: no port $port"
  }
  set net [$bterm getNet]
  set removed 0
  while {1} {
    set sinks [eco_input_sinks $net]
    if {[llength $sinks] != 1} break
    set inst [[lindex $sinks 0] getInst]
    if {![eco_is_buffer $inst]} break
    if {[string match hold* [$inst getName]]} {
      eco_remove_buffer $inst
      incr removed
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
  set sinks [eco_input_sinks $net]
  set ends {}
  foreach iterm $sinks {
    lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "eco_edits: $port: $removed hold buffers taken out, chain ends at [join $ends {, }]"
  return $removed
}

# 2. The scan clock's leg to the core_clk root multiplexer. In shift mode the
# scan clock reached that multiplexer 140.7 ps after the port at SS, behind
# the port buffer and a second BUFx2 that drives the pclk0 and pclk1
# multiplexers 95 um away, so the core_clk registers were clocked at 662 to
# 760 ps against 408 to 614 ps for the partitions' pclk registers, and the
# flat mean arrival, which places the port budgets, sat 167 ps ahead of the
# top's own registers (flat shift-mode hold -44.4 ps at SS). The multiplexer's
# scan input moves to the port buffer's own net, and the port buffer takes
# ECO_SCAN_CLOCK_BUFFER. The functional legs do not change.
proc eco_scan_clock_direct {mux_pin buffer_master} {
  lassign [split $mux_pin /] inst_name pin_name
  set mux [eco_find_inst $inst_name]
  set iterm [$mux findITerm $pin_name]
  set net [$iterm getNet]
  # back through buffers to the one that the port drives
  set port_buffer ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      error "eco_edits: $mux_pin is not fed by buffers from a port"
    }
    set port_buffer [$driver getInst]
    set net [[$port_buffer findITerm A] getNet]
  }
  if {$port_buffer eq "" || ![llength [$net getBTerms]]} {
    error "eco_edits: no port buffer found ahead of $mux_pin"
  }
  set target [[$port_buffer findITerm Y] getNet]
  set old [$iterm getNet]
  if {$old eq $target} {
    puts "eco_edits: $mux_pin is already on the port buffer [$port_buffer getName]"
  } else {
    eco_touch $old
    $iterm disconnect
    $iterm connect $target
    eco_touch $target
  }
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "eco_edits: no master $buffer_master"
  }
  set was [[$port_buffer getMaster] getName]
  $port_buffer swapMaster $master
  puts "eco_edits: $mux_pin now on [$target getName], driven by [$port_buffer getName] ($was to $buffer_master)"
}

# 3. A register clock net whose sinks lie far apart. The clock slew stage
# (flow/scripts/clock_slew.tcl) put a buffer beside its driver for sinks up
# to 131 um apart (tx_spray's port 0 tag registers), and two of them read
# 71.2 ps of clock-pin slew at TT against 60 (sign-off of top_route_10). Each
# clock net whose register sinks span more than ECO_CLOCK_SPLIT_SPAN (um,
# half perimeter) is split at the widest gap along its longer side: its
# buffer moves to the centre of the side that holds more sinks, and a copy
# of it, on the same input net, drives the others from their centre.
proc eco_center {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc eco_split_clock_nets {span_um} {
  set block [ord::get_db_block]
  set span [dbu $span_um]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} continue
    set sinks [eco_input_sinks $net]
    if {[llength $sinks] < 2} continue
    set registers 0
    set xs {}
    set ys {}
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$registers} continue
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $span} continue
    # order along the longer side and cut at the widest gap
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set order {}
    foreach iterm $sinks x $xs y $ys {
      lappend order [list [expr {$axis ? $y : $x}] $iterm]
    }
    set order [lsort -integer -index 0 $order]
    set gap -1
    set cut 1
    for {set k 1} {$k < [llength $order]} {incr k} {
      set step [expr {[lindex $order $k 0] - [lindex $order [expr {$k - 1}] 0]}]
      if {$step > $gap} {
        set gap $step
        set cut $k
      }
    }
    set low {}
    set high {}
    foreach entry [lrange $order 0 [expr {$cut - 1}]] { lappend low [lindex $entry 1] }
    foreach entry [lrange $order $cut end] { lappend high [lindex $entry 1] }
    if {[llength $low] >= [llength $high]} {
      set keep $low
      set move $high
    } else {
      set keep $high
      set move $low
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set master [$buffer getMaster]
    set name "[$buffer getName]_split"
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach iterm $move {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [eco_center $keep] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lassign [eco_center $move] x y
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    eco_touch $input
    eco_touch $net
    eco_touch $copy_net
    incr split
    puts [format "eco_edits: clock net %s (%d sinks over %.1f um) split at a %.1f um gap: %d stay on %s, %d on %s" \
      [$net getName] [llength $sinks] [microns [expr {$dx + $dy}]] [microns $gap] \
      [llength $keep] [$buffer getName] [llength $move] $name]
  }
  puts "eco_edits: $split clock nets split"
  return $split
}

# 4. A two-flop synchronizer whose stages stand apart. top_route_10 placed
# u_core_reset's first stage 68 um from its second, with a repeater from the
# slew repair between them (floorplan check). The first stage moves beside
# the second, onto the second's clock net, and the buffers between its output
# and the next cell that is not a buffer go.
proc eco_join_synchronizer {prefix} {
  set block [ord::get_db_block]
  set first ""
  set second ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "${prefix}.stage1" $name] == 0} { set first $inst }
    if {[string first "${prefix}.stage2" $name] == 0} { set second $inst }
  }
  if {$first eq "" || $second eq ""} {
    error "eco_edits: no two synchronizer stages under $prefix"
  }
  set out [$first findITerm QN]
  if {$out eq "NULL"} {
    set out [$first findITerm Q]
  }
  set net [$out getNet]
  set removed 0
  while {1} {
    set sinks [eco_input_sinks $net]
    if {[llength $sinks] != 1} break
    set inst [[lindex $sinks 0] getInst]
    if {![eco_is_buffer $inst]} break
    eco_remove_buffer $inst
    incr removed
  }
  set ends {}
  foreach iterm [eco_input_sinks $net] {
    lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  # onto the second stage's clock net
  set clock_first [$first findITerm CLK]
  set clock_second [$second findITerm CLK]
  if {[$clock_first getNet] ne [$clock_second getNet]} {
    eco_touch [$clock_first getNet]
    $clock_first disconnect
    $clock_first connect [$clock_second getNet]
    eco_touch [$clock_second getNet]
  }
  set box [$second getBBox]
  set was [format "%.1f %.1f" [microns [[$first getBBox] xMin]] [microns [[$first getBBox] yMin]]]
  $first setLocation [expr {[$box xMin] - [[$first getMaster] getWidth]}] [$box yMin]
  $first setOrient [$second getOrient]
  $first setPlacementStatus PLACED
  eco_touch $net
  foreach iterm [$first getITerms] {
    eco_touch [$iterm getNet]
  }
  puts "eco_edits: $prefix: stage1 from ($was) to beside stage2 at ([format "%.1f %.1f" [microns [$box xMin]] [microns [$box yMin]]]),\
    $removed buffers taken out after it, its output now drives [join $ends {, }]"
}

proc eco_write_touched {file_name} {
  set stream [open $file_name w]
  foreach name [dict keys $::eco_touched] {
    puts $stream $name
  }
  close $stream
  puts "eco_edits: [dict size $::eco_touched] nets to route again written to [file tail $file_name]"
}

proc eco_read_touched {file_name} {
  set names {}
  if {[file exists $file_name]} {
    set stream [open $file_name]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
  }
  return $names
}

# the edits the level's configuration asks for
proc eco_edits {} {
  if {[info exists ::env(ECO_PORT_HOLD_REMOVAL)]} {
    set removed 0
    foreach port $::env(ECO_PORT_HOLD_REMOVAL) {
      incr removed [eco_remove_port_hold_chain $port]
    }
    if {!$removed} {
      error "eco_edits: no hold buffer found on $::env(ECO_PORT_HOLD_REMOVAL)"
    }
  }
  if {[info exists ::env(ECO_SCAN_CLOCK_DIRECT)]} {
    foreach pin $::env(ECO_SCAN_CLOCK_DIRECT) {
      eco_scan_clock_direct $pin $::env(ECO_SCAN_CLOCK_BUFFER)
    }
  }
  if {[info exists ::env(ECO_CLOCK_SPLIT_SPAN)]} {
    eco_split_clock_nets $::env(ECO_CLOCK_SPLIT_SPAN)
  }
  if {[info exists ::env(ECO_JOIN_SYNCHRONIZERS)]} {
    foreach prefix $::env(ECO_JOIN_SYNCHRONIZERS) {
      eco_join_synchronizer $prefix
    }
  }
}
