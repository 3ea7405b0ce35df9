# Functional constraints with 700 ps of source latency on core_clk, over the insertion limit, for checks-selftest
source constraints/eqm_top.func.sdc
set_clock_latency -source 700 [get_clocks core_clk]
