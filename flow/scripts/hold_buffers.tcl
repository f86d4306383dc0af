# Hold buffers are the instances that a hold repair adds: the names present
# after repair_timing -hold and absent before it. Each is classed by what its
# chain of added buffers connects, at the loads it finally drives and at the
# source that feeds it:
#   scan      a scan flop's SI pin, or a scan port of the level or of a partition
#   sram      a pin of an SRAM macro
#   boundary  a port of the level, its port buffer, or a pin of a partition
#   domain    register pins of the level's own logic alone
# A chain that connects several classes counts in the first of that list. The
# record keeps every buffer with its class, so that the final stage sums the
# area of those that are still placed, at their final sizes.
set ::hold_record [file join $::env(REPORTS_DIR) hold_buffers.list]

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc added_instances {before} {
  set added [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  return $added
}

# class of a level port, or of a block's pin
proc port_class {name} {
  return [expr {[string match scan_* $name] ? "scan" : "boundary"}]
}

proc block_pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match fake* [$master getName]]} {
    return sram
  }
  return [port_class [[$iterm getMTerm] getName]]
}

proc input_port_class {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [port_class [$bterm getName]]
    }
  }
  return ""
}

# class of the cell that feeds the chain, or "" for a register or gate
proc chain_source_class {inst added} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set class [input_port_class $net]
    if {$class ne ""} {
      return $class
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [block_pin_class $driver]
    }
    if {![dict exists $added [$inst getName]]} {
      # a port buffer from buffer_ports counts as the port
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [input_port_class [$input getNet]]
      }
      return ""
    }
  }
}

proc hold_buffer_class {inst added} {
  set classes [list [chain_source_class $inst $added]]
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend classes [port_class [$bterm getName]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[dict exists $added [$load_inst getName]]} {
        lappend pending $load_inst
      } elseif {[[$load_inst getMaster] isBlock]} {
        lappend classes [block_pin_class $load]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend classes scan
      } else {
        lappend classes domain
      }
    }
  }
  foreach class {scan sram boundary domain} {
    if {$class in $classes} {
      return $class
    }
  }
  return domain
}

# appends the buffers added since the snapshot to the record
proc record_hold_buffers {before stage} {
  set added [added_instances $before]
  set file [open $::hold_record a]
  set counts [dict create]
  dict for {name inst} $added {
    set class [hold_buffer_class $inst $added]
    puts $file "$name $class $stage"
    dict incr counts $class
  }
  close $file
  puts "hold buffers added in $stage: [dict size $added] $counts"
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# shares of the surviving hold buffers in the standard-cell area
proc write_hold_shares {file_name} {
  set block [ord::get_db_block]
  set area [dict create sram 0.0 boundary 0.0 scan 0.0 domain 0.0]
  set count [dict create sram 0 boundary 0 scan 0 domain 0]
  set record [open $::hold_record]
  foreach line [split [read $record] "\n"] {
    if {[llength $line] < 2} continue
    lassign $line name class
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    dict set area $class [expr {[dict get $area $class] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr count $class
  }
  close $record
  set total [standard_cell_area]
  set out [open $file_name w]
  puts $out [format "%-10s %8s %10s %8s" class buffers area_um2 share_pct]
  set sum 0.0
  set buffers 0
  foreach class {domain sram boundary scan} {
    puts $out [format "%-10s %8d %10.2f %8.2f" $class [dict get $count $class] [dict get $area $class] \
      [expr {100.0 * [dict get $area $class] / $total}]]
    set sum [expr {$sum + [dict get $area $class]}]
    incr buffers [dict get $count $class]
  }
  puts $out [format "%-10s %8d %10.2f %8.2f" total $buffers $sum [expr {100.0 * $sum / $total}]]
  puts $out [format "standard-cell area %.2f um2 (no macro, tap, fill or decap)" $total]
  close $out
}

# Hold margin at the input ports, beyond the stage's repair margin. An input
# budget counts from the arrival of one register's clock pin, the one nearest
# the mean, and at sign-off its early arrival is what launches the input. In
# top_route_9 sign-off's reference (a register behind a clock gate) arrived
# early 20 ps before the one that the flow's session had chosen with the same
# mean, so the tlp_in_data paths into the ingress pin registers, repaired to
# +10 ps here, read -7.3 ps in func and -15.6 ps in shift mode at FF. Where
# the level's configuration sets PORT_HOLD_MARGIN (ps), each input port of
# PORT_HOLD_PORTS whose hold slack is under it gets a PORT_HOLD_BUFFER on its
# net, in up to four rounds, inside the caller's incremental global route,
# while its setup slack stays over PORT_HOLD_SETUP_FLOOR.
proc repair_port_hold {stage} {
  if {![info exists ::env(PORT_HOLD_MARGIN)]} {
    return
  }
  set margin $::env(PORT_HOLD_MARGIN)
  set buffer $::env(PORT_HOLD_BUFFER)
  set ports [get_ports -filter "direction == input" {*}$::env(PORT_HOLD_PORTS)]
  if {![llength $ports]} {
    error "repair_port_hold: no input port matches $::env(PORT_HOLD_PORTS)"
  }
  set before [instance_names]
  set inserted 0
  for {set round 1} {$round <= 4} {incr round} {
    set low {}
    set worst 1e9
    foreach port $ports {
      set slack [get_property $port slack_min]
      set worst [expr {min($worst, $slack)}]
      # a port whose setup slack is under PORT_HOLD_SETUP_FLOOR (ps) gets no
      # buffer: on tlp_out_ready, a backpressure input that fans out into the
      # egress registers, three buffers cost 118 ps and setup fell to -40.7 ps
      if {$slack < $margin && [get_property $port slack_max] > $::env(PORT_HOLD_SETUP_FLOOR)} {
        lappend low $port
      }
    }
    puts [format "repair_port_hold: %s round %d, %d of %d input ports under %.1f ps of hold slack, worst %.1f ps" \
      $stage $round [llength $low] [llength $ports] $margin $worst]
    if {![llength $low]} {
      break
    }
    foreach port $low {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      set net [get_nets -quiet [[$bterm getNet] getName]]
      if {[llength $net] != 1} {
        error "repair_port_hold: no single net on port [get_full_name $port]"
      }
      # named here: this build's insert_buffer crashes naming a buffer itself
      set name port_hold_${stage}_$inserted
      insert_buffer -buffer_cell $buffer -net $net -buffer_name $name -net_name ${name}_net
      incr inserted
    }
    estimate_parasitics -placement
  }
  puts "repair_port_hold: $stage inserted $inserted buffers"
  record_hold_buffers $before $stage
}
