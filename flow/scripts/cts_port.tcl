source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/report_stage.tcl
open_database 3_place.odb
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# replay macro clocks off the tree
# The tree builder would put both macros on a macro tree of their own, which
# arrives far from their input registers. They are hung on the register tree
# once it is built.
set replay [instances_of fakeram_256x64]
foreach macro $replay {
  [$macro findITerm clk] disconnect
}

# clock tree
# The macros block M1 to M4, so a tree net that crosses them horizontally
# detours round their ends. With the stock buffer spacing such nets gave
# 200 ps of skew at global route that the placement estimate did not show.
# Buffers every 20 um keep each detour short.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr root_only \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# clock arrival at a pin, midway between early and late, slow corner, in ps
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    return [expr {[dict get $corners slow] * 1e12}]
  }
  return 0.0
}

# replay macro clocks onto the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the tree
# net whose arrival is nearest to 50 ps ahead of the mean of the registers
# that launch into its inputs, so that the clock and not hold buffers gives
# most of the macros' 50 ps input hold. The buffer keeps the macro pin's
# 25 fF off the tree.
set replay_lead 50.0

# the registers behind a macro's inputs, through at most a few gates
proc launching_registers {macro} {
  set found [dict create]
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set found [$inst getName] $inst
    } elseif {$depth < 6} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict values $found]
}

set buffer_master [[ord::get_db] findMaster $::env(REPLAY_CLOCK_BUFFER)]
foreach macro $replay {
  set registers [launching_registers $macro]
  set leaves [dict create]
  set arrivals {}
  foreach register $registers {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
    lappend arrivals [slow_arrival "[$register getName]/CLK"]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $replay_lead}]

  set clock_pin [$macro findITerm clk]
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set buffered [odb::dbNet_create $block ${name}_clock]
  $buffered setSigType CLOCK
  $clock_pin connect $buffered
  [$buffer findITerm Y] connect $buffered
  set pin_box [$clock_pin getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # try each net from the leaf that clocks most of them up to the root
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set net [$block findNet $leaf]
  set best $net
  set best_error inf
  while {1} {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([slow_arrival "[$macro getName]/clk"] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    [$buffer findITerm A] disconnect
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set input [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver_inst findITerm $input] getNet]
  }
  [$buffer findITerm A] connect $best
  puts [format "%s: clock from %s, target %.1f ps, %d launching registers" \
    [$macro getName] [$best getName] $target [llength $arrivals]]
}

# legalize the tree
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
foreach macro $replay {
  set arrivals [lmap register [launching_registers $macro] {slow_arrival "[$register getName]/CLK"}]
  puts [format "%s/clk at slow %.1f ps, its launching registers %.1f ps" [$macro getName] \
    [slow_arrival "[$macro getName]/clk"] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

save_database 4_1_cts.odb
source $::env(PROJECT_DIR)/flow/scripts/report_paths.tcl
