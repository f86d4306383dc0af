# test_mode and scan_en stay free here, so that the shift paths between flops
# get hold repair
set scan_free 1
source [file join [file dirname [info script]] func.sdc]

# Both are static in each mode and constant in it, so the flow only keeps
# their fan-out trees within the electrical limits.
set_false_path -from [get_ports {test_mode scan_en}]

# The PIPE ports' budgets count from the partitions' pclk registers, which sit
# 250 ps or more behind the top's pclk pins. The top sees no register of those
# clocks and times the ports against the ideal edge, so every PIPE input would
# take that much hold delay here. Their hold is judged by flat timing instead.
set_false_path -hold -from [get_ports {pipe*_rx_* pipe*_tx_ready pipe*_link_up}]

# The pclk chains' scan inputs count from the ideal pclk edge here in the
# same way, and top_route_10's repair put ten or more hold buffers on each
# (up to 14 cells over 240 um), which flat timing, counted from the
# partitions' pclk registers, read as a setup miss of -77.6 ps at SS. Their
# functional hold is judged by flat timing; their shift-mode hold is repaired
# in the shift-mode sessions against the scan clock, which the top's
# registers carry.
set pclk_scan_inputs {}
for {set index 0} {$index < 14} {incr index} {
  if {[string match pclk* [lindex $chain_clocks $index]]} {
    lappend pclk_scan_inputs "scan_in\[$index\]"
  }
}
set_false_path -hold -from [get_ports $pclk_scan_inputs]
