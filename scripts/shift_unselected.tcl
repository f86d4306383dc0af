# Proof (run in sta) for the shift mode's hold exceptions at the top (review P19)
#
# The top's shift-mode constraints take the hold check off functional data
# pins, on the ground that scan_en holds each such flop's SE pin at 1 while
# the chains shift, so that the flop takes SI and its D pin reaches nothing.
# This script reads the routed netlist and those constraints, and proves that
# ground for every pin in the constraints' lists unselected_first_stages and
# unselected_data: the pin is the D pin of a scan flop (SDF*), and that flop's
# SE pin is driven from the port scan_en through buffers alone, with an even
# number of inverters. Anything else on the way (a gate, a register, a
# constant, a second driver) is a FAIL, as is an empty list or a missing file.
#   SHIFT_DESIGN    fte_top (the default) or fte_port
#   SHIFT_NETLIST   the level's routed netlist (build/flow/LEVEL/6_final.v)
#   SHIFT_SDC       its shift-mode constraints (flow/LEVEL/shift.sdc)
#   SHIFT_PORT_LIB  at the top, the partition's slow view (build/flow/fte_port/fte_port_slow.lib)
#   FLOW_HOME       the flow's home, for the kit's libraries

proc fail {reason} {
  puts "FAIL shift_unselected: [expr {[info exists ::design] ? "$::design: " : ""}]$reason"
  exit 1
}

set design [expr {[info exists ::env(SHIFT_DESIGN)] ? $::env(SHIFT_DESIGN) : "fte_top"}]
if {$design ni {fte_top fte_port}} {
  fail "no such level $design"
}
set netlist [expr {[info exists ::env(SHIFT_NETLIST)] ? $::env(SHIFT_NETLIST) : "build/flow/$design/6_final.v"}]
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "flow/$design/shift.sdc"}]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$design eq "fte_top"} {
  set macro_libs [list $kit/fakeregfile_128x64.lib \
    [expr {[info exists ::env(SHIFT_PORT_LIB)] ? $::env(SHIFT_PORT_LIB) : "build/flow/fte_port/fte_port_slow.lib"}]]
} else {
  set macro_libs [list $kit/fakeram_256x64.lib]
}
foreach file [list $netlist $sdc {*}$macro_libs] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

if {[catch {
  suppress_msg 1212
  foreach flavor {RVT LVT SLVT} {
    foreach file [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
        OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib] {
      read_liberty $kit/asap7sc7p5t_$file
    }
  }
  foreach file $macro_libs {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $design
  read_sdc $sdc
} message]} {
  fail "the design or the constraints did not load: $message"
}

foreach name {unselected_first_stages unselected_data} {
  if {![info exists ::$name]} {
    fail "$sdc sets no list $name"
  }
  if {![llength [set ::$name]]} {
    fail "the list $name is empty"
  }
}

# The net's single driver: an output pin, or the port scan_en itself.
proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net]
  set inputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    }
  }
  if {[llength $drivers] + [llength $inputs] != 1} {
    return [list none "[get_full_name $net] has [llength $drivers] driver pins and [llength $inputs] input ports"]
  }
  if {[llength $inputs]} {
    return [list port [get_full_name [lindex $inputs 0]]]
  }
  return [list pin [lindex $drivers 0]]
}

# "ok", or the reason why scan_en does not reach the net through buffers alone
set ::traced [dict create]
proc trace_enable {net} {
  set name [get_full_name $net]
  if {[dict exists $::traced $name]} {
    return [dict get $::traced $name]
  }
  set verdict ""
  set inverted 0
  set current $net
  for {set hops 0} {$hops < 64} {incr hops} {
    lassign [driver_of $current] kind what
    if {$kind eq "none"} {
      set verdict $what
      break
    }
    if {$kind eq "port"} {
      if {$what ne "scan_en"} {
        set verdict "the port $what drives it, not scan_en"
      } elseif {$inverted % 2} {
        set verdict "scan_en reaches it inverted"
      } else {
        set verdict ok
      }
      break
    }
    set cell [get_cells -of_objects $what]
    set ref [get_property $cell ref_name]
    if {[regexp {^(BUF|HB)} $ref]} {
    } elseif {[regexp {^INV} $ref]} {
      incr inverted
    } else {
      set verdict "[get_full_name $cell] ($ref) drives it"
      break
    }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {$input eq ""} {
      set verdict "[get_full_name $cell] ($ref) has no pin A"
      break
    }
    set current [get_nets -of_objects $input]
  }
  if {$verdict eq ""} {
    set verdict "no port within 64 buffers"
  }
  dict set ::traced $name $verdict
  return $verdict
}

set checked 0
set misses {}
foreach name {unselected_first_stages unselected_data} {
  foreach pin [set ::$name] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set label [get_full_name $pin]
    if {[get_property $pin lib_pin_name] ne "D"} {
      lappend misses "$label ($name) is not a D pin"
      continue
    }
    if {![regexp {^SDF} $ref]} {
      lappend misses "$label ($name) is on $ref, which is no scan flop"
      continue
    }
    set enable [get_pins -quiet [get_full_name $cell]/SE]
    if {$enable eq ""} {
      lappend misses "$label ($name): $ref has no SE pin"
      continue
    }
    set verdict [trace_enable [get_nets -of_objects $enable]]
    if {$verdict ne "ok"} {
      lappend misses "$label ($name): SE $verdict"
      continue
    }
    incr checked
  }
}

puts [format "$design: %d first-stage and %d data pins listed, %d proved, %d enable nets traced" \
  [llength $::unselected_first_stages] [llength $::unselected_data] $checked [dict size $::traced]]
if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  fail "[llength $misses] listed pins are not proved unselected in shift mode"
}
puts "PASS shift_unselected: $design"
