# pin sides follow the data flow: transmit on the left, receive on the right,
# the PHY above and the core below
set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
proc span {from to} {
  upvar width width
  return [format "%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

# upper edge, facing the PHY
set_io_pin_constraint -region top:[span 0.05 0.48] -pin_names [get_ports {pipe_tx_*}]
set_io_pin_constraint -region top:[span 0.52 0.95] -pin_names [get_ports {pipe_rx_* pipe_link_up}]

# lower edge, facing the top logic
set_io_pin_constraint -region bottom:[span 0.02 0.44] -pin_names [get_ports {txc_* crd_tx_* crd_epoch*}]
set_io_pin_constraint -region bottom:[span 0.56 0.98] -pin_names [get_ports {rxc_* crd_rx_* link_up_core}]
set_io_pin_constraint -region bottom:[span 0.44 0.56] \
  -pin_names [get_ports {csr_* pclk core_clk reg_clk rst_* scan_*}]
