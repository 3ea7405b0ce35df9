# Functional constraints with 2 ns of hold uncertainty on core_clk, which no path meets, for checks-selftest
source constraints/eqm_top.func.sdc
set_clock_uncertainty -hold 2000 [get_clocks core_clk]
