# the functional constraints without the scan outputs' budgets, which leaves
# the 14 scan_out ports without a required time
/set_output_delay .*scan_out/d
