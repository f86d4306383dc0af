# Level launch registers kept to the level's cone
#
# In port_route_8 the read pointer's synchronizer output that launches
# txc_level[1] drove the level's inverter through a BUFx2 that repair had put
# in front of all its loads, far ones included (18.2 fF, 104.6 ps of slew),
# and the level missed its budget by 2.6 ps. Each register of
# LEVEL_SPLIT_REGISTERS keeps on its output net only the loads in the fan-in
# cone of the pin-cluster ports; the others move behind a buffer of their own
# (LEVEL_SPLIT_BUFFER) beside the register, so that the cone's net stays
# short and unbuffered. The buffers that global placement put into the cone
# are taken out first: they were placed for the group before its shift, and
# in the ninth pass's placement the level's path ran through two of them (a
# BUFx3, then a BUFx2 with 16.1 fF) and missed by 3.8 ps after repair. The
# repair after legalization buffers the cone again where it needs to.

proc level_split {cone port_buffers} {
  set block [ord::get_db_block]
  set buffers {}
  dict for {name one} $cone {
    if {[dict exists $port_buffers $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend buffers [sta::find_instance $name]
  }
  if {![llength $buffers]} {
    error "level_split: no buffer in the level's cone"
  }
  remove_buffers {*}$buffers
  puts "level_split: [llength $buffers] buffers of the level's cone taken out"

  set split 0
  foreach inst [$block getInsts] {
    set match 0
    foreach pattern $::env(LEVEL_SPLIT_REGISTERS) {
      if {[string match $pattern [$inst getName]]} { set match 1 }
    }
    if {!$match} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "level_split: [$inst getName] has no connected output"
    }
    set net [$output getNet]
    set far {}
    set near 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[dict exists $cone [[$load getInst] getName]]} {
        incr near
      } else {
        lappend far [$load getInst]
      }
    }
    if {!$near} {
      error "level_split: no load of [$net getName] lies in the level's cone"
    }
    if {![llength $far]} continue

    # the timer's pins, taken from the net, since the names hold escaped brackets
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if {[sta::sta_to_db_inst [get_cells -of_objects $pin]] in $far} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != [llength $far]} {
      error "level_split: [llength $pins] of [llength $far] far loads found on [$net getName]"
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(LEVEL_SPLIT_BUFFER) -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name level_split_$split -net_name level_split_net_$split
    puts "level_split: [$inst getName] keeps $near loads, [llength $far] behind a buffer"
    incr split
  }
  puts "level_split: $split registers split"
}
