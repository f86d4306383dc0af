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
