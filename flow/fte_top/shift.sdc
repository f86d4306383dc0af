source /opt/signoff/sdc.tcl

# scan clock
# With test_mode at 1 every root clock mux passes scan_clk, so one clock
# reaches all six trees and the partitions' own.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the reorder macros have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# shift
# The functional clocks are idle while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {pclk0 pclk1 pclk2 pclk3 core_clk reg_clk}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports
# They still toggle while the chains shift, so they keep their functional
# budgets against scan_clk and their hold checks.
set functional_inputs [get_ports -filter "direction == input" {pipe* tlp_* csr_*}]
set functional_outputs [get_ports -filter "direction == output" {pipe* tlp_* csr_*}]
set_input_delay {*}$scan_outside -max 450 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 500 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# reset inputs
set_input_delay 0 -clock scan_clk [get_ports rst_*_n]
# reset pins are asynchronous and synchronized inside
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
# the pclk resets pass to the partitions' own synchronizers
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_port*/rst_pclk_n]
# no hold check on the asynchronous pclk reset pins
set_false_path -hold -to [get_pins u_port*/rst_pclk_n]
