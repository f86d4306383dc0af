source /opt/signoff/sdc.tcl

# scan clock
# The top switches every functional clock root to scan_clk, so in shift mode the
# partition's three clock pins carry that one clock.
create_clock -name scan_clk -period 10000 [get_ports {pclk core_clk reg_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the replay macros have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan_en holds every scan flop in shift
set_case_analysis 1 [get_ports scan_en]

# drive and load
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# scan ports
# the top's 2 ns budget plus its wiring to the partition edge
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# pipe, PHY stopped
# The PHY's pclk is stopped while the chains shift, so the PHY holds the
# receive side still and samples no transmit beat. The inputs keep their
# functional 450 ps, which a held input meets at any delay.
set pipe_inputs [get_ports {pipe_tx_ready pipe_rx_* pipe_link_up}]
set pipe_outputs [get_ports {pipe_tx_data* pipe_tx_valid pipe_tx_start}]
set_input_delay {*}$scan_outside -max 450 $pipe_inputs
set_input_delay {*}$scan_outside -min 0 $pipe_inputs
set_output_delay {*}$scan_outside -max 450 $pipe_outputs
set_output_delay {*}$scan_outside -min 0 $pipe_outputs
# No register samples the transmit outputs in this mode, because the PHY's
# pclk is stopped and the tester cannot reach them, so their paths are cut.
set_false_path -to [get_ports {pipe_tx_data* pipe_tx_valid pipe_tx_start}]

# cells, credits and link state, the top's core_clk registers
# The top's registers shift on the same scan clock through the trees of the
# functional mode, so the boundary keeps its functional split.
set core_inputs [get_ports -filter "direction == input" {txc_* crd_*}]
set core_outputs [get_ports -filter "direction == output" {txc_* rxc_* crd_* link_up_core}]
set_input_delay {*}$scan_outside -max 400 $core_inputs
set_input_delay {*}$scan_outside -min 0 $core_inputs
set_output_delay {*}$scan_outside -max 600 $core_outputs
set_output_delay {*}$scan_outside -min 0 $core_outputs

# register port, the top's reg_clk registers
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$scan_outside -max 1600 $csr_inputs
set_input_delay {*}$scan_outside -min 0 $csr_inputs
set_output_delay {*}$scan_outside -max 2400 $csr_outputs
set_output_delay {*}$scan_outside -min 0 $csr_outputs

# reset inputs
set_input_delay 0 -clock scan_clk [get_ports rst_*_n]
# reset pins are asynchronous and synchronized inside
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_*_n]
# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports rst_*_n]

# functional data pins while the chains shift
# scan_en holds every scan flop's SE pin at 1 in this mode, so the flop takes
# SI and its D pin reaches nothing. The paths below are the crossings that the
# functional mode bounds (synchronizer first stages, and the FIFO words between
# pclk and core_clk). At the top one scan clock reaches the partition's pclk
# and core_clk pins some 240 ps apart (review P19), and a hold miss at an
# unselected D pin cannot change what the chains shift.
# scripts/shift_unselected.tcl proves on the routed netlist that every pin in
# these lists is the D pin of a scan flop whose SE pin scan_en drives through
# buffers alone. The lists name the partition's own cells, so that flat timing
# takes them inside each copy.
set unselected_first_stages [get_pins *_sync*.stage1*/D]
set unselected_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == D"]
if {![llength $unselected_first_stages] || ![llength $unselected_data]} {
  error "shift.sdc: no scan flop found for the unselected D pins"
}
# no hold check at the first stages' unselected D pins
set_false_path -hold -to $unselected_first_stages
# no hold check at unselected D pins on the FIFO words' paths
set_false_path -hold -from [get_cells {u_tx_fifo.g_row*.data* u_tx_fifo.g_row*.tag* u_head_fifo.entry_data* \
  u_epoch_fifo.entry_data* u_rx_fifo.g_row*.data* u_rx_fifo.g_row*.tag* u_event_fifo.entry_data*}] -to $unselected_data
# no hold check at unselected D pins on the register requests' paths
set_false_path -hold -from [get_cells {u_csr.request_read* u_csr.request_clear* u_csr.request_addr* \
  u_csr.request_link_enable* u_csr.request_replay_timeout* u_csr.read_hold*}] -to $unselected_data
