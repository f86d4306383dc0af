# functional constraints with a 5 ps clock-path slew limit, which no tree can meet
source flow/fte_top/func.sdc
set_max_transition -clock_path 5 [all_clocks]
