source /opt/signoff/sdc.tcl

# clocks
for {set port 0} {$port < 4} {incr port} {
  create_clock -name pclk$port -period 1000 [get_ports pclk$port]
}
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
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

# test controls
# test_mode selects the functional clock at every root clock mux, and scan_clk
# is idle in this mode.
if {![info exists scan_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_clk]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# pipe, pclk0 to pclk3
for {set port 0} {$port < 4} {incr port} {
  set outside [at_mean_arrival pclk$port]
  set inputs [get_ports "pipe${port}_tx_ready pipe${port}_rx_* pipe${port}_link_up"]
  set outputs [get_ports "pipe${port}_tx_data* pipe${port}_tx_valid pipe${port}_tx_start"]
  set_input_delay {*}$outside -max 400 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 400 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# core streams, core_clk
set core_outside [at_mean_arrival core_clk]
set tlp_inputs [get_ports -filter "direction == input" tlp_*]
set tlp_outputs [get_ports -filter "direction == output" tlp_*]
set_input_delay {*}$core_outside -max 450 $tlp_inputs
set_input_delay {*}$core_outside -min 0 $tlp_inputs
set_output_delay {*}$core_outside -max 500 $tlp_outputs
set_output_delay {*}$core_outside -min 0 $tlp_outputs

# register port, reg_clk
set reg_outside [at_mean_arrival reg_clk]
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg_outside -max 2000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 2000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# scan ports
# Chains 0 and 1 are the top's core_clk and reg_clk trees, then three for each
# partition (pclk, core_clk, reg_clk). They carry no data in this mode and keep
# a quarter of their clock's period on each side, so that they stay timed.
set chain_clocks {core_clk reg_clk}
for {set port 0} {$port < 4} {incr port} {
  lappend chain_clocks pclk$port core_clk reg_clk
}
for {set index 0} {$index < 14} {incr index} {
  set clock [lindex $chain_clocks $index]
  set quarter [expr {[get_property [get_clocks $clock] period] / 4}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $quarter [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$outside -max $quarter [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$index\]"]
}

# synchronizers
# Every sync_2ff first stage takes one bit from another clock. The bound keeps
# its wire short enough for the second stage to resolve within a cycle, and
# hold has no meaning between asynchronous clocks.
set bit_first_stages [get_pins *_sync*.stage1*/D]
set_max_delay 1000 -ignore_clock_latency -to $bit_first_stages
set_false_path -hold -to $bit_first_stages

# register values
# The configuration words and the request's select and clear bits cross from
# reg_clk into core_clk, and the response word back, each held stable while the
# toggle or request that qualifies it passes a synchronizer. The bound keeps
# each within the handshake's two capture cycles, and hold has no meaning
# between asynchronous clocks.
set reg_values [get_cells {u_top_csr.config_ctrl* u_top_csr.config_timeout* u_top_csr.core_select* u_top_csr.core_clear*}]
set_max_delay 1000 -ignore_clock_latency -from $reg_values -to [get_clocks core_clk]
set_false_path -hold -from $reg_values -to [get_clocks core_clk]
set core_values [get_cells u_top_csr.core_resp*]
set_max_delay 1000 -ignore_clock_latency -from $core_values -to [get_clocks reg_clk]
set_false_path -hold -from $core_values -to [get_clocks reg_clk]

# reset inputs
# Each reset pin may change at any time. rst_core_n and rst_reg_n reach only
# the top's sync_reset, and each rst_pclkN_n only the partition's, so they are
# timed from their own clocks and bounded like synchronizer inputs, with no
# hold requirement.
set_input_delay 0 -clock core_clk [get_ports rst_core_n]
set_input_delay 0 -clock reg_clk [get_ports rst_reg_n]
for {set port 0} {$port < 4} {incr port} {
  set_input_delay 0 -clock pclk$port [get_ports rst_pclk${port}_n]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_port*/rst_pclk_n]
set_false_path -hold -to [get_pins u_port*/rst_pclk_n]
