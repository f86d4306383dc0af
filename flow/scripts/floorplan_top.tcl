source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_netlist
set block [ord::get_db_block]

# partitions in one row along the upper (PHY) edge
# Their corners land on 0.432 um across and 2.16 um up, where the partition's
# own sites and tracks meet the top's. The channel between copies is the
# largest such step that stays within TOP_CHANNEL.
set ports [instances_of fte_port]
if {[llength $ports] != 4} {
  error "expected four fte_port instances, found [llength $ports]"
}
set port_width [microns [[[lindex $ports 0] getMaster] getWidth]]
set port_height [microns [[[lindex $ports 0] getMaster] getHeight]]
set margin 1.08
set side 4.32
set pitch [snap [expr {$port_width + $::env(TOP_CHANNEL)}] 0.432]
set die_width [expr {ceil((2 * ($margin + $side) + 3 * $pitch + $port_width) / 0.432 + 1) * 0.432}]
set port_y [expr {ceil(($margin + $::env(TOP_LOGIC_STRIP)) / 2.16) * 2.16}]
set die_height [expr {$port_y + $port_height + $::env(TOP_PIPE_STRIP) + $margin}]
puts [format "partition %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
  $port_width $port_height [expr {$pitch - $port_width}] $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]" \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set port_x [expr {ceil(($margin + $side) / 0.432) * 0.432}]
foreach port $ports {
  place_macro -macro_name [$port getName] -location "$port_x $port_y" -orientation R0
  $port setPlacementStatus FIRM
  set port_x [expr {$port_x + $pitch}]
}

# reorder macros
# Four mirrored pairs stand under the middle partitions, each pair's pin edges
# facing one channel that holds the write registers. rx_merge and the write
# registers sit above them, reorder_release and rx_egress below.
set reorder [instances_of fakeregfile_128x64]
if {[llength $reorder] != 8} {
  error "expected eight fakeregfile_128x64 instances, found [llength $reorder]"
}
set macro_width [microns [[[lindex $reorder 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $reorder 0] getMaster] getHeight]]
set channel $::env(REORDER_CHANNEL)
set pair_gap 4.32
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set macro_y [snap [expr {($port_y + $margin - $macro_height) / 2}] 2.16]
set pair_x [expr {$die_width / 2 - $row_width / 2}]
foreach {left right} $reorder {
  set left_x [snap $pair_x 0.054]
  set right_x [expr {ceil(($left_x + $macro_width + $channel) / 0.054 - 1e-6) * 0.054}]
  place_macro -macro_name [$left getName] -location "$left_x $macro_y" -orientation MY
  place_macro -macro_name [$right getName] -location "$right_x $macro_y" -orientation R0
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
  set pair_x [expr {$pair_x + $pair_width + $pair_gap}]
}

# pins
source $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 0.096

# taps, and the rows cut around the macros and partitions
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# placement keep-outs over each macro and its halo, which global placement
# honours too
set halo [dbu $::env(MACRO_HALO)]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The gaps between the macro pairs are narrower than the pitch of the core
# grid's M5 straps, so a strap reaches some of them and not others, and a cell
# there gets its supply only through the rails: the core_clk root buffer in
# one such gap dropped 9.9% (run record top_route_3). Every gap that cannot
# hold a VDD and a VSS strap for certain loses its rows, and the taps and
# end caps on them, so that no cell stands there; the channels that the
# pairs' pin edges face are wider and keep theirs.
set m5_pair [expr {$::env(TOP_M5_PITCH) + $::env(TOP_M5_PAIR_WIDTH)}]
set row [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $reorder]
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  set lbox [$left getBBox]
  set rbox [$right getBBox]
  set free [expr {[microns [expr {[$rbox xMin] - [$lbox xMax]}]] - 2 * $::env(MACRO_HALO)}]
  if {$free >= $m5_pair} continue
  set x0 [$lbox xMax]
  set x1 [$rbox xMin]
  set y0 [expr {[$lbox yMin] - $halo}]
  set y1 [expr {[$lbox yMax] + $halo}]
  set rows 0
  foreach r [[ord::get_db_block] getRows] {
    set box [$r getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $r
      incr rows
    }
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        error "[$inst getName] ([[$inst getMaster] getName]) stands in the gap beside [$left getName]"
      }
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  puts [format "gap between %s and %s: %.3f um free, %d rows and %d taps and end caps removed" \
    [$left getName] [$right getName] $free $rows $cells]
}

report_design_area
save_database 2_1_floorplan.odb
