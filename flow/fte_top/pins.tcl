# pin sides follow the data flow: each port's PIPE pins above its partition,
# the core streams and controls along the lower edge
set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
proc span {from to} {
  upvar width width
  return [format "%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

# upper edge, the PHY side: transmit over the left half of each partition,
# receive over the right half, as inside the partition
set port 0
foreach inst [instances_of fte_port] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set middle [expr {($x0 + $x1) / 2}]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $x0 $middle] \
    -pin_names [get_ports "pipe${port}_tx_*"]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $middle $x1] \
    -pin_names [get_ports "pipe${port}_rx_* pipe${port}_link_up"]

  # each PHY clock and reset under its partition's clock pins
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 4}] [expr {$middle + 4}]] \
    -pin_names [get_ports "pclk$port rst_pclk${port}_n"]
  incr port
}

# lower edge, the core side: transmit stream under the left partitions,
# receive stream under the right ones, controls in the middle
set_io_pin_constraint -region bottom:[span 0.02 0.45] -pin_names [get_ports tlp_in_*]
set_io_pin_constraint -region bottom:[span 0.55 0.98] -pin_names [get_ports tlp_out_*]
set_io_pin_constraint -region bottom:[span 0.45 0.55] \
  -pin_names [get_ports {csr_* core_clk reg_clk scan_clk rst_core_n rst_reg_n test_mode scan_*}]
