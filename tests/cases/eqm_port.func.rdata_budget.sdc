# Partition constraints with a 500 ps hold budget on rd_rdata, later than any partition's arrival, for checks-selftest
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min 500 [get_ports {rd_rdata[*]}]
