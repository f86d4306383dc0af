source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_database 2_3_pdn.odb
set_dont_use $::env(PLACE_DONT_USE)

# a first placement without the pins, to place the pins by their cells
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 0.096

save_database 3_1_place_gp_skip_io.odb
