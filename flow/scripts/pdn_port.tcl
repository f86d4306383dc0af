source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 2_2_scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M3 straps sit midway between the M5 pairs to shorten the thin M2 rails. M5
# carries the supply pins, which the top's M6 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.018 -spacing 0.054 -pitch 5.4 -offset 2.97
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# replay macros
# Their supply pins are M4 bars along the top and bottom edges, which the M5
# straps cross.
define_pdn_grid -name replay -voltage_domains CORE -macro -cells [masters_of_class BLOCK] \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid replay -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_database 2_3_pdn.odb
