# Shift constraints with one XOFF input given 1.5 ns of the tester's 2.0, for checks-selftest
source constraints/eqm_top.shift.sdc
set_input_delay -clock ilk_rx_clk0 -max 1500 [get_ports {ilk0_xoff[0]}]
