# Registers clocked early for an output budget
#
# txc_level leaves the partition 250 ps after the mean clock arrival, and its
# path starts at the read pointer's synchronizer outputs, which drive the
# level table's select and the port buffer through five cells. In
# port_route_7 those registers sat on a leaf 6 ps later than the mean and the
# level missed by 0.15 ps at sign-off; in the next placement the leaf was
# 9.6 ps late and the level missed by 8.2 ps after the tree's repair. The
# registers of CLOCK_EARLY_REGISTERS leave their leaf for a buffer of their
# own (CLOCK_EARLY_BUFFER) on the leaf driver's input net, one tree level
# up, which clocks them about a leaf buffer's delay earlier. Sign-off holds
# the registers on port paths within 50 ps of the mean arrival, and the
# paths that these registers launch inside the partition get the hold
# margin back from the hold repair at global route.

proc clock_early {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(CLOCK_EARLY_REGISTERS) {
      if {[string match $pattern [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
          error "clock_early: [$inst getName] has no CLK pin"
        }
        lappend pins $iterm
      }
    }
  }
  if {![llength $pins]} {
    error "clock_early: no register matches CLOCK_EARLY_REGISTERS"
  }

  # one leaf for all of them, so that they share the new buffer
  set leaf [[lindex $pins 0] getNet]
  foreach iterm $pins {
    if {[$iterm getNet] ne $leaf} {
      error "clock_early: [[$iterm getInst] getName] is on [[$iterm getNet] getName], not [$leaf getName]"
    }
  }
  set driver [$leaf getFirstOutput]
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "clock_early: the driver of [$leaf getName] has no input net"
  }

  set sum_x 0
  set sum_y 0
  set moved {}
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $parent
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend moved [$iterm getInst]
  }
  set count [llength $pins]

  # the timer's pins of the registers, taken from the net, since their names
  # hold escaped brackets
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$parent getName]] -filter "direction == input"] {
    if {[sta::sta_to_db_inst [get_cells -of_objects $pin]] in $moved} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != $count} {
    error "clock_early: [llength $loads] of $count registers found on [$parent getName]"
  }
  insert_buffer -buffer_cell $::env(CLOCK_EARLY_BUFFER) -load_pins $loads \
    -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
    -buffer_name clock_early_0 -net_name clock_early_net_0
  # insert_buffer appends numbers to the names it is given, so the buffer is
  # found from the registers' new net
  set net [[lindex $pins 0] getNet]
  set buffer [[$net getFirstOutput] getInst]
  if {$net eq $parent || [[$buffer getMaster] getName] ne $::env(CLOCK_EARLY_BUFFER)} {
    error "clock_early: insert_buffer left the registers on [$net getName]"
  }
  $net setSigType CLOCK
  puts "clock_early: $count registers moved from [$leaf getName] to [$buffer getName] on [$parent getName]"
}
