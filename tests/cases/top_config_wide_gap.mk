# Top settings with 14 um between partitions, over the 12 um channel and off the layout's outline, for checks-selftest
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export EQM_PORT_GAP = 14
export EQM_WEST_STRIP = 30
export EQM_BANK_CHANNEL = 30
export EQM_SPINE = 30
export EQM_LINK_CHANNEL = 20
export EQM_EAST_STRIP = 6
export EQM_CORE_MARGIN = 1.08
export SCAN_CHAINS = core_clk:0-4 cfg_clk:5 dn_clk:6-7
export SCAN_MAX_LENGTH = 1000
