source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

proc read_libraries {{mode func}} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      if {$mode eq "shift" && [info exists ::env(SHIFT_ICG_TIMED)] && $::env(SHIFT_ICG_TIMED)} {
        set file [icg_timed_copy $file]
      }
      read_liberty -corner $corner $file
    }
  }
}

# The kit's clock gate conditions its CLK to GCLK delay arc on its enables
# (when : "(ENA) + (!ENA * SE)"). With scan_en held at 1 in shift mode the
# timer then passes no rising edge through a gate, so every register behind
# one has no clock: in top_route_9's shift-mode stage 4,042 of the top's
# 12,613 registers were clocked, the scan clock's mean arrival (which places
# the port budgets) was taken over those alone, and hold at the inputs read
# 22.8 ps there against -20.0 ps at sign-off, which times the gates. A level
# whose configuration sets SHIFT_ICG_TIMED reads, in its shift-mode sessions,
# a run-time copy of each library that holds a clock gate, with those
# conditions taken out.
proc icg_timed_copy {file} {
  if {[string match *.gz $file]} {
    set channel [open $file rb]
    zlib push gunzip $channel
  } else {
    set channel [open $file r]
  }
  set text [read $channel]
  close $channel
  if {![regexp {cell\s*\(\s*"?ICG} $text]} {
    return $file
  }
  # only the delay arcs' conditions, as sign-off's copies and the flat checks'
  # take out; the pulse-width and power groups keep theirs
  set count [regsub -all {(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "icg_timed_copy: $file has clock gates but no enable condition on their arcs"
  }
  set dir [file join $::env(OBJECTS_DIR) icg_timed]
  file mkdir $dir
  set copy [file join $dir [regsub {\.gz$} [file tail $file] {}]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "icg_timed_copy: $count clock-gate arc conditions taken out of [file tail $file]"
  return $copy
}

proc read_constraints {} {
  read_sdc $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/flow.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform's clock wire estimate is M2-like; the trees are routed on M5
  set_wire_rc -clock -layer M5
}

proc open_netlist {} {
  read_libraries
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
  }
  read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
  link_design $::env(DESIGN_NAME)
  read_constraints
}

proc open_database {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name
  read_constraints
}

proc save_database {name} {
  write_db $::env(RESULTS_DIR)/$name
  puts "saved $::env(RESULTS_DIR)/$name"
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# rounds down to a multiple of step, both in microns
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc masters_of_class {class} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq $class && [$master getName] ni $names} {
      lappend names [$master getName]
    }
  }
  return $names
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# The level's pins: by the pin placer within the sides that the level's
# pins.tcl gives them, or, where the level's configuration names a file of
# frozen positions (PIN_POSITIONS), exactly there. The partition's pins are
# frozen at the positions of the abstract that the routed top was built on
# (flow/fte_port/pin_positions.tcl, written by scripts/freeze_pins.py), so
# that a change inside the partition keeps the top's routes valid.
proc place_level_pins {} {
  if {[info exists ::env(PIN_POSITIONS)] && $::env(PIN_POSITIONS) ne ""} {
    source $::env(PIN_POSITIONS)
    if {[info exists ::env(PIN_POSITIONS_ADDED)] && $::env(PIN_POSITIONS_ADDED) ne ""} {
      source $::env(PIN_POSITIONS_ADDED)
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {![llength [$bterm getBPins]]} {
        error "place_level_pins: $::env(PIN_POSITIONS) leaves pin [$bterm getName] unplaced"
      }
    }
    puts "place_level_pins: pins from $::env(PIN_POSITIONS)"
    return
  }
  source $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/pins.tcl
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 0.096
}
