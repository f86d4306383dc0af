# Clock wires repaired on global-route parasitics
#
# The tree builder sizes its nets on its own wire estimate. At the top, in the
# fourth pass, the global route took some of the tree's upper nets far past
# that estimate: the root net of the partitions' and clock gates' tree
# (clknet_0_core_clock, three loads over 193 um of half-perimeter, one of them
# a partition's clock pin) routed at 398 um, and its far load saw 446 ps of
# slew at SS, so that the next buffer alone took 174 ps; the partitions'
# reg_clk wires reached 342 ps. One round of balance buffers ahead of the
# early leaves took load off such nets and moved the late registers 110 to
# 137 ps earlier, which the balance rounds do not foresee (run record
# top_route_4). Each clock net whose loads see more than CLOCK_SLEW_LIMIT ps at
# the slow corner gets one buffer, midway between its driver and the centre
# of those loads, that takes them over; each round measures again.
#   CLOCK_SLEW_LIMIT   ps, at the slow corner
#   CLOCK_SLEW_BUFFER  the buffer

set ::clock_slew_count 0

# Returns the number of buffers added.
proc repair_clock_slews {round} {
  sta::worst_slack_cmd max
  set limit $::env(CLOCK_SLEW_LIMIT)
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set far {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend far $pin
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $far]} {
      lappend found [list $net $driver $far $worst]
    }
  }
  set added 0
  foreach item $found {
    lassign $item net driver far worst
    lassign [[$driver getInst] getLocation] dx dy
    set sx 0
    set sy 0
    foreach pin $far {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set x [expr {($dx + $cx) / 2}]
    set y [expr {($dy + $cy) / 2}]
    incr ::clock_slew_count
    set name clock_slew_$::clock_slew_count
    insert_buffer -buffer_cell $::env(CLOCK_SLEW_BUFFER) -load_pins $far \
      -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name ${name}_net
    # the buffer's output net keeps to the clock layers
    set new_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
    if {$new_net ne "NULL"} {
      $new_net setSigType CLOCK
    }
    puts [format "clock slew round %d: %s (%s), %d loads up to %.1f ps, buffer %s" \
      $round [$net getName] [[[$driver getInst] getMaster] getName] [llength $far] $worst $name]
    incr added
  }
  puts [format "clock slew round %d: %d nets over %s ps, %d buffers" $round [llength $found] $limit $added]
  return $added
}
