# A bad input for scripts/shift_unselected.tcl (make checks-faults): the
# top's shift-mode constraints with the scan input pins of the CSR's
# configuration flops added to the list of unselected data pins. The chains
# use those pins while they shift, so the proof must fail.
source flow/fte_top/shift.sdc
set unselected_data [concat $unselected_data [get_pins -of_objects [get_cells u_top_csr.config_ctrl*] -filter "lib_pin_name == SI"]]
