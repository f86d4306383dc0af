source /opt/signoff/sdc.tcl

# clocks
create_clock -name pclk -period 1000 [get_ports pclk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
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

# test controls
if {![info exists scan_free]} {
  # scan_en is held low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
# The timing model is written without a driving cell, since its arcs would
# otherwise count the driver once more at the top.
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# pipe, pclk
# The top adds its port buffer and the strip above the partition to its own
# 400 ps, so the partition is given 450 ps on both sides.
set pclk_outside [at_mean_arrival pclk]
set pipe_inputs [get_ports {pipe_tx_ready pipe_rx_* pipe_link_up}]
set pipe_outputs [get_ports {pipe_tx_data* pipe_tx_valid pipe_tx_start}]
set_input_delay {*}$pclk_outside -max 450 $pipe_inputs
set_input_delay {*}$pclk_outside -min 0 $pipe_inputs
set_output_delay {*}$pclk_outside -max 450 $pipe_outputs
set_output_delay {*}$pclk_outside -min 0 $pipe_outputs

# cells, credits and link state, core_clk
# The top drives txc and crd from registers, and the partition drives its
# outputs from registers, so the side with the register gets 400 ps and the
# side with logic the other 570 ps: inputs arrive at 400 ps, and outputs must
# leave by 400 ps.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {txc_* crd_*}]
set core_outputs [get_ports -filter "direction == output" {txc_* rxc_* crd_* link_up_core}]
set_input_delay {*}$core_outside -max 400 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
# txc_level feeds the top's spray and sequencer logic, which took 751 ps after
# the partition's pin at SS in the top's fourth pass (run record top_route_4,
# review P17), so the level leaves by 250 ps: its table registers drive it
# through one select. link_up_core, a synchronizer's output, gates the same
# spray logic; with the level table it was the top's next limit, 445.7 ps after
# the partition's clock pin at SS through an INVx1 on a long wire (run record
# port_route_5), so it gets the same budget.
set_output_delay {*}$core_outside -max 750 [get_ports {txc_level* link_up_core}]

# register port, reg_clk
# the same split, scaled to the 4 ns period
set reg_outside [at_mean_arrival reg_clk]
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg_outside -max 1600 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 2400 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# scan ports
# Each chain belongs to one tree and carries no data in this mode. Its ports
# keep a quarter of their clock's period on each side, so that they stay timed.
set chain_clocks {pclk core_clk reg_clk}
for {set index 0} {$index < 3} {incr index} {
  set clock [lindex $chain_clocks $index]
  set quarter [expr {[get_property [get_clocks $clock] period] / 4}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $quarter [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$outside -max $quarter [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$index\]"]
}

# gray pointers
# Each fifo pointer crosses as a 3-bit Gray code into sync_2ff first stages. The
# bound keeps the skew between its bits under one capture period, so that the far
# side never sees more than one bit change, and hold has no meaning between
# asynchronous clocks.
set gray_first_stages [get_pins *_gray_sync*.stage1*/D]
set_max_delay 800 -ignore_clock_latency -to $gray_first_stages
set_false_path -hold -to $gray_first_stages

# FIFO words
# Each FIFO word is written on one clock and read on the other. It is written
# before the write pointer that publishes it crosses, and held until the read
# pointer that frees it crosses back, two capture cycles at least, so hold has
# no meaning between the asynchronous clocks, and the bound keeps each word's
# wires within one capture period. The transmit rows and the head and epoch
# entries are written on core_clk and read on pclk; the receive rows and the
# event entries the other way.
set core_words [get_pins {u_tx_fifo.g_row*.data*/CLK u_tx_fifo.g_row*.tag*/CLK u_head_fifo.entry_data*/CLK u_epoch_fifo.entry_data*/CLK}]
set pclk_words [get_pins {u_rx_fifo.g_row*.data*/CLK u_rx_fifo.g_row*.tag*/CLK u_event_fifo.entry_data*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $core_words -to [get_clocks pclk]
set_false_path -hold -from $core_words -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from $pclk_words -to [get_clocks core_clk]
set_false_path -hold -from $pclk_words -to [get_clocks core_clk]

# register requests
# A register request's fields are written on reg_clk before its toggle crosses
# and held until the acknowledge toggle crosses back, and the read word is
# written on pclk before the acknowledge and held until the next request. Hold
# has no meaning between the asynchronous clocks, and the bound keeps each
# word's wires within one capture period.
set request_words [get_pins {u_csr.request_read*/CLK u_csr.request_clear*/CLK u_csr.request_addr*/CLK \
  u_csr.request_link_enable*/CLK u_csr.request_replay_timeout*/CLK}]
set read_words [get_pins u_csr.read_hold*/CLK]
set_max_delay 1000 -ignore_clock_latency -from $request_words -to [get_clocks pclk]
set_false_path -hold -from $request_words -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from $read_words -to [get_clocks reg_clk]
set_false_path -hold -from $read_words -to [get_clocks reg_clk]

# single-bit synchronizers
# Every other sync_2ff first stage takes one bit from another clock. The bound
# keeps its wire short enough for the second stage to resolve within a cycle.
set bit_first_stages [get_pins -filter "full_name !~ *_gray_sync*" *_sync*.stage1*/D]
set_max_delay 1000 -ignore_clock_latency -to $bit_first_stages
set_false_path -hold -to $bit_first_stages

# reset inputs
# Each reset pin may change at any time and reaches only its sync_reset. It is
# timed from its own clock and bounded like a synchronizer input, with no hold
# requirement.
set_input_delay 0 -clock pclk [get_ports rst_pclk_n]
set_input_delay 0 -clock core_clk [get_ports rst_core_n]
set_input_delay 0 -clock reg_clk [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_*_n]
set_false_path -hold -from [get_ports rst_*_n]
