# Early clock leaves lifted on global-route parasitics
#
# The tree builder balances its branches on its own wire estimate. At the top,
# with the clock gates copied, the registers of core_clk still spread from
# 408 to 558 ps at SS on global-route parasitics, and most hold misses were
# direct paths from an early ungated leaf into a later gated one (tx_ingress's
# pin registers into its buffer entries: 1,023 endpoints). A leaf whose
# registers' mean arrival lies more than CLOCK_BALANCE_WINDOW ps before the
# clock's 90th percentile gets buffers ahead of its driver, one leaf at a
# time, until its mean is within the window. Late leaves are left alone, so
# insertion delay does not grow past the 90th percentile.
# The floor is taken in the first round and kept: in the fourth pass, with it
# taken again each round, the lifted leaves raised the 90th percentile from
# 552.9 to 577.8 ps and the rounds chased it. Each round lifts a leaf by the
# buffers that its distance to the floor calls for, at 20 ps a buffer.
# A partition's clock pin is lifted only with CLOCK_BALANCE_BLOCKS = 1, judged
# by its arrival plus the middle of its slow view's internal latency. The
# tree stage hangs each pin where its internal registers meet the top
# registers that launch into it. In the fourth pass, the rounds with the pins
# lifted left a setup WNS of -437.7 ps at SS before repair, the repair then
# stopping at the transmit sequencer (review P17), and hold at the
# partitions' transmit-row inputs near -200 ps at FF. Without the pins, and
# with the fixed floor: setup WNS -286.2 ps (-218.8 at the transmit
# sequencer), hold TNS at FF -41.7 ns against -68.7, and core_clk skew at SS
# 96.0 ps against 114.0 (run record top_route_4).
#   CLOCK_BALANCE_CLOCKS  the clocks so balanced
#   CLOCK_BALANCE_WINDOW  ps
#   CLOCK_BALANCE_BUFFER  the delay buffer
#   BLOCK_MASTER, BLOCK_CLOCK_PINS, BLOCK_VIEW  as for the tree stage

# the internal latency of a block clock pin, in ps: the middle of the view's
# min_clock_tree_path and max_clock_tree_path at the slow corner
proc balance_internal_latency {view pin_name} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$view has no pin $pin_name"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\[^v\]*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp -start $start $pattern $text -> value]} {
      error "$view has no $kind for $pin_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# slow-corner arrival of a clock at a pin, in ps, with the clock's name
proc balance_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    return [list $clock [expr {[dict get $corners slow] * 1e12}]]
  }
  return {}
}

set ::clock_balance_count 0

# Returns the number of buffers added. Each round measures again, so that a
# buffer's delay is read, not assumed.
proc balance_clock_leaves {round} {
  sta::worst_slack_cmd max
  set window $::env(CLOCK_BALANCE_WINDOW)
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set added 0
  foreach clock $::env(CLOCK_BALANCE_CLOCKS) {
    if {![dict exists $latencies $clock]} {
      error "clock $clock reaches no register"
    }
    # leaves: the driver pin of each register clock net, with its registers'
    # arrivals; a partition's clock pin is a leaf of its own
    set leaves [dict create]
    set all {}
    dict for {pin corners} [dict get $latencies $clock] {
      set time [expr {[dict get $corners slow] * 1e12}]
      lappend all $time
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend leaves "net $net" $time
    }
    if {[info exists ::env(BLOCK_MASTER)] && [info exists ::env(CLOCK_BALANCE_BLOCKS)] && $::env(CLOCK_BALANCE_BLOCKS)} {
      foreach inst [get_cells -hierarchical -filter "ref_name == $::env(BLOCK_MASTER)"] {
        foreach pin_name $::env(BLOCK_CLOCK_PINS) {
          set pin [get_pins [get_full_name $inst]/$pin_name]
          set arrival [balance_arrival $pin]
          if {![llength $arrival] || [lindex $arrival 0] ne $clock} continue
          set time [expr {[lindex $arrival 1] + [balance_internal_latency $::env(BLOCK_VIEW) $pin_name]}]
          dict lappend leaves "pin [get_full_name $pin]" $time
        }
      }
    }
    set sorted [lsort -real $all]
    set p90 [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
    if {![info exists ::clock_balance_floor($clock)]} {
      set ::clock_balance_floor($clock) [expr {$p90 - $window}]
    }
    set floor $::clock_balance_floor($clock)
    set lifted 0
    dict for {leaf times} $leaves {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$mean >= $floor} continue
      lassign $leaf kind name
      if {$kind eq "net"} {
        set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set cell [get_cells -of_objects $driver]
        set input ""
        foreach candidate {A CLK} {
          set found [get_pins -quiet [get_full_name $cell]/$candidate]
          if {$found ne ""} {
            set input $found
            break
          }
        }
        if {$input eq ""} continue
      } else {
        set input [get_pins $name]
      }
      set count [expr {max(1, int(($floor - $mean) / 20.0))}]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $input]]
      lassign [$inst getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        # without its names, insert_buffer crashes
        incr ::clock_balance_count
        insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [list $input] \
          -location [list [microns $x] [microns $y]] \
          -buffer_name clock_balance_$::clock_balance_count -net_name clock_balance_net_$::clock_balance_count
        incr added
      }
      incr lifted
    }
    puts [format "clock balance round %d, %s: 90th percentile %.1f ps, %d leaves under %.1f ps lifted" \
      $round $clock $p90 $lifted $floor]
  }
  return $added
}
