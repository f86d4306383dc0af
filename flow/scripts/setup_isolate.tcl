# Buffers beside slow logic drivers on the routed design's setup misses
#
# On routed parasitics the resizer's rebuffering fails (RSZ-0075, makeBufferedNet
# failed) and a logic gate that drives a long wire keeps it. On top_route_11
# the worst path from u_port3's txc_ready into u_tx_ingress had an OR4x2
# driving 25.9 fF of wire (71 ps, 126 ps of slew), and the BUFx6f at the far
# end then took 95 ps for a load of 2.5 fF, since its input was that slow
# (run record top_route_11e). For the worst path into each endpoint that still
# misses setup by less than the margin at the slow corner, each gate on it
# that is neither a buffer, an inverter nor a register and whose output slew
# exceeds the limit gets a buffer beside it that takes over all its loads, so
# that the gate drives one short wire and the buffer the long one. The caller
# legalizes the buffers and routes their nets again.

proc setup_isolate {buffer_master slew_limit_ps setup_margin_ps} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set lib_cell [get_lib_cells -quiet */$buffer_master]
  if {![llength $lib_cell]} {
    error "setup_isolate: no library cell $buffer_master"
  }
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin_ps]
  # path objects do not outlive the next search: take the pins first
  set drivers [dict create]
  set endpoints 0
  foreach path $paths {
    incr endpoints
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {![llength $cell]} continue
      set master [get_property $cell ref_name]
      if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]
          || [string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
          || [string match DHL* $master] || [string match DLL* $master] || [string match fte_port $master]
          || [string match fake* $master]} {
        continue
      }
      # the timer's units are the kit's, ps
      set slew [get_property $pin slew_max]
      if {$slew > $slew_limit_ps} {
        dict set drivers [get_full_name $pin] $slew
      }
    }
  }
  set count 0
  dict for {pin_name slew} $drivers {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set net [get_nets -of_objects $pin]
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      error "setup_isolate: no database instance for $pin_name"
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMax]) / $scale}]
    set y [expr {double([$box yMin]) / $scale}]
    set name "setup_isolate$count"
    while {[$block findInst $name] ne "NULL"} {
      incr count
      set name "setup_isolate$count"
    }
    insert_buffer -buffer_cell [lindex $lib_cell 0] -net $net -location [list $x $y] \
      -buffer_name $name -net_name "${name}_net"
    puts [format "setup_isolate: %s after %s (%s, %.1f ps of slew) at (%.1f, %.1f) um" \
      $name $pin_name [[$inst getMaster] getName] $slew $x $y]
    incr count
  }
  puts "setup_isolate: [dict size $drivers] gates buffered on the worst paths into $endpoints endpoints within $setup_margin_ps ps"
}
