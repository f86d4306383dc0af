set macro_cells {fakeram_256x64 fakeregfile_128x64}

proc read_corner_libraries {corner} {
  suppress_msg 1212
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavor {RVT LVT SLVT} {
    foreach file [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
        OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
      read_liberty $kit/asap7sc7p5t_$file
    }
    read_liberty [sequential_library $flavor $corner]
  }

  # the macros have a typical view only, read at every corner
  foreach macro $::macro_cells {
    read_liberty $kit/$macro.lib
  }
}

# The kit's clock gates carry a when condition on their CLK to GCLK fall arc,
# and with scan_en held at 1 the timer then disables the rising arc as well, so
# that no clock passes a gate in shift mode. The driver writes a copy of each
# sequential library without that condition into the check's folder.
proc sequential_library {flavor corner} {
  set name asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  set copy [file join $::env(LIBERTY_COPIES) $name]
  require_file $copy
  return $copy
}

proc require_file {name} {
  if {![file readable $name]} {
    error "missing file $name"
  }
}

# the partition instances, checked to be modules rather than Liberty cells
# (the top's own pclk buffers beside them are named u_portN_pclk_buffer)
proc partition_instances {} {
  set found [get_cells -filter "ref_name == fte_port" u_port*]
  if {[llength $found] != 4} {
    error "[llength $found] partition instances, not 4"
  }
  foreach port $found {
    if {![get_property $port is_hierarchical]} {
      error "[get_full_name $port] is not linked to the partition's netlist"
    }
  }
  return $found
}

proc read_flat_design {corner} {
  foreach name [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_NETLIST) $::env(FLAT_PORT_SPEF)] {
    require_file $name
  }
  read_corner_libraries $corner
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_PORT_NETLIST)
  link_design fte_top

  # one annotation for the top, then the partition's for each copy
  read_spef $::env(FLAT_TOP_SPEF)
  foreach port [partition_instances] {
    read_spef -path [get_full_name $port] $::env(FLAT_PORT_SPEF)
  }
}

# every net that drives a load must carry parasitics; the clock tree's dummy
# loads drive nothing and are left out
proc require_annotation {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report]} {
    error "parasitic annotation report not understood"
  }
  set missing 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [[sta::find_pin $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "no parasitics: $name"
      incr missing
    }
  }
  if {$missing} {
    error "$missing loaded drivers without parasitics"
  }
}

# runs constraints with an instance as the current one; any warning, such as
# a pattern that matches nothing there, stops the check
proc apply_in {instance commands label} {
  sta::set_current_instance $instance
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $commands} message]
  set output [sta::redirect_string_end]
  sta::set_current_instance [sta::top_instance]
  if {$failed || [string match *Warning* $output]} {
    error "partition constraint '$label' in [get_full_name $instance]: $message [string trim $output]"
  }
}

# The top's constraints name only the top's own instances, so the partition's
# groups of pin exceptions and macro derates are applied again inside each copy.
# A group is a block of lines between blank lines, and only those that name
# pins or library cells and set no clock, port or case value are taken.
# Exceptions from or to a partition port are applied through that pin of each
# copy, since the partition's drivers and loads are the top's here.
proc apply_partition_exceptions {sdc} {
  require_file $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  set applied 0
  foreach group [split [regsub -all {\n[ \t]*\n} $text "\x01"] "\x01"] {
    set label ""
    set body ""
    set through {}
    foreach line [split $group "\n"] {
      if {[regexp {^\s*#\s*(.*)$} $line -> comment]} {
        if {$label eq ""} {
          set label $comment
        }
        continue
      }
      if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s.*\[get_ports } $line]} {
        lappend through $line
      }
      append body $line "\n"
    }
    if {[llength $through]} {
      foreach line $through {
        if {![regexp {^(.*)-(from|to)\s+\[get_ports\s+\{?([^\]\}]+)\}?\](.*)$} $line -> head side ports tail]} {
          error "partition constraint '$line' is not understood"
        }
        foreach port [partition_instances] {
          set pins [lmap name $ports {string cat [get_full_name $port] / $name}]
          apply_in [sta::top_instance] "$head -through \[get_pins [list $pins]\] $tail" $line
        }
        puts "partition port constraint applied through each copy's pins: [string trim $line]"
        incr applied
      }
      continue
    }
    if {![regexp {get_pins|get_lib_cells} $body]} continue
    if {[regexp {get_ports|all_inputs|all_outputs|all_clocks|create_clock|at_mean_arrival|set_case_analysis} $body]} continue
    if {![info complete $body]} {
      error "partition constraint group '$label' is not a complete command"
    }
    # The partition's pclk is pclkN at the top for the copy u_portN; core_clk
    # and reg_clk keep their names. Any other clock that a group names stops
    # the check.
    foreach name [regexp -all -inline {get_clocks\s+[^\]]+} $body] {
      if {![regexp {^get_clocks\s+(pclk|core_clk|reg_clk)$} $name]} {
        error "partition constraint group '$label' names a clock that the top does not map: $name"
      }
    }
    foreach port [partition_instances] {
      if {![regexp {(\d+)$} [get_full_name $port] -> index]} {
        error "partition instance [get_full_name $port] has no copy number"
      }
      set copy_body [regsub -all {get_clocks\s+pclk\M} $body "get_clocks pclk$index"]
      apply_in [sta::find_instance [get_full_name $port]] $copy_body $label
    }
    puts "partition constraints applied to each copy: $label"
    incr applied
  }
  return $applied
}

# before_partition, a script run after the top's constraints and ahead of the
# partition's exceptions, sees the endpoints that the top's budgets leave open
proc read_flat_constraints {mode {before_partition ""}} {
  set ::clock_tree_built 1
  set top_sdc $::env(PROJECT_DIR)/flow/fte_top/$mode.sdc
  set port_sdc $::env(PROJECT_DIR)/flow/fte_port/$mode.sdc
  if {[info exists ::env(FLAT_PORT_SDC)]} {
    set port_sdc $::env(FLAT_PORT_SDC)
  }
  if {[info exists ::env(FLAT_TOP_SDC)]} {
    set top_sdc $::env(FLAT_TOP_SDC)
  }
  require_file $top_sdc
  read_sdc $top_sdc
  if {$before_partition ne ""} {
    uplevel 1 $before_partition
  }
  apply_partition_exceptions $port_sdc
  set_propagated_clock [all_clocks]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
