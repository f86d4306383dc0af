# functional constraints with 2 ns of setup uncertainty, which no path can meet
source flow/fte_top/func.sdc
set_clock_uncertainty -setup 2000 [all_clocks]
