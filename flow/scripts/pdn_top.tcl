source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 2_2_scan_swap.odb

# supplies, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 to M3 as in the partition, M5 at half the partition's pitch, then M6 and
# M7 across the whole die and M8 straps that carry the supply pins. pdngen
# stacks vias between M6, M7 and M8 too closely for the deck's 45 nm cut
# spacing, so those connections get a cut pitch of 78 nm.
# With M5 at 5.4 um and M7 at 10.8 um, the top's first routed layout dropped
# 9.9% at a cell in a gap between the reorder macros that no M5 strap
# reached, and 2 to 3.5% in the macros and in their channels (run record
# top_route_3). On that placement, the drop read by analyze_power_grid fell
# from 5.3% to 0.6% with M5 at 2.7 um, and to 0.4% with M7 at 5.4 um as well.
# The gaps that a strap still may miss hold no cells (floorplan_top.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.018 -spacing 0.054 -pitch 5.4 -offset 2.97
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}

# partitions, whose M5 supply pins the M6 straps cross
# The core grid stops TOP_PDN_HALO from a partition, closer than the
# placement halo (MACRO_HALO). With the two equal, the rail of the first row
# beside a partition lay on the grid's edge and got no via to the M5 straps
# there: on the PIPE strip and the row under the partitions that VSS rail had
# 25 vias across the die against 400 on the next, all in the channels between
# partitions, and the top's sign-off read its 5.53% VSS drop on cells of that
# row (run record top_route_7).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fte_port \
  -halo "$::env(TOP_PDN_HALO) $::env(TOP_PDN_HALO) $::env(TOP_PDN_HALO) $::env(TOP_PDN_HALO)"
add_pdn_connect -grid partition -layers {M5 M6}

# reorder macros, whose M4 supply bars the M5 straps cross
set reorder_masters [lsearch -all -inline -not [masters_of_class BLOCK] fte_port]
define_pdn_grid -name reorder -voltage_domains CORE -macro -cells $reorder_masters \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid reorder -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_database 2_3_pdn.odb
