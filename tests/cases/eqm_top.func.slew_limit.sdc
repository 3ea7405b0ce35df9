# Functional constraints with a 1 ps clock-path slew limit, which no clock pin meets, for checks-selftest
source constraints/eqm_top.func.sdc
set_max_transition 1 -clock_path [all_clocks]
