# Bad input for the flat timing check: a partition constraint group that names
# a clock which the top does not map onto its own. The check must stop, not
# drop the group.

# FIFO words against a clock that does not exist
set words [get_pins {u_tx_fifo.g_row*.data*/CLK}]
set_false_path -hold -from $words -to [get_clocks rx_clk]
