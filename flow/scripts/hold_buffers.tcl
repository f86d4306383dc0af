# Hold buffers are the instances that a hold repair adds: the names present
# after repair_timing -hold and absent before it. Each is classed by the pins
# that its chain of added buffers finally drives, and by the chain's source:
#   sram      a replay macro input
#   boundary  an output port, or a chain fed by an input port or its port buffer
#   scan      a scan flop's SI pin, or any buffer added by the shift-mode repair
#   domain    every other register input
# A chain that feeds several classes counts in the first of that list. The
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

proc fed_by_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc chain_source_is_port {inst added} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[fed_by_port $net]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![dict exists $added [$inst getName]]} {
      # a port buffer from buffer_ports counts as the port
      set input [$inst findITerm A]
      return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [fed_by_port [$input getNet]]}]
    }
  }
}

proc hold_buffer_class {inst added} {
  set classes {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      lappend classes boundary
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[dict exists $added [$load_inst getName]]} {
        lappend pending $load_inst
      } elseif {[[$load_inst getMaster] isBlock]} {
        lappend classes sram
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend classes scan
      } else {
        lappend classes domain
      }
    }
  }
  if {[chain_source_is_port $inst $added]} {
    lappend classes boundary
  }
  foreach class {sram boundary scan domain} {
    if {$class in $classes} {
      return $class
    }
  }
  return domain
}

# appends the buffers added since the snapshot to the record
proc record_hold_buffers {before stage {forced_class ""}} {
  set added [added_instances $before]
  set file [open $::hold_record a]
  set counts [dict create]
  dict for {name inst} $added {
    set class [expr {$forced_class ne "" ? $forced_class : [hold_buffer_class $inst $added]}]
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
