# eqm_top, functional mode (ps, fF)
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
# cfg_clk comes from the same PLL as core_clk, halved and edge-aligned, so paths between the
# two are timed and not crossings.
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name cfg_clk -period 2222 [get_ports cfg_clk]
create_clock -name dn_clk -period 1000 [get_ports dn_clk]
foreach link {0 1 2 3} {
    create_clock -name ilk_tx_clk$link -period 2598 [get_ports ilk_tx_clk$link]
    create_clock -name ilk_rx_clk$link -period 2598 [get_ports ilk_rx_clk$link]
}
set_clock_uncertainty -setup 30 [get_clocks {core_clk dn_clk}]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -setup 80 [get_clocks {ilk_tx_clk* ilk_rx_clk*}]
set_clock_uncertainty -hold 10 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock-path slew
# The memories' clock tables end at 227 ps, and the sign-off holds register clock pins to 60 ps at
# TT, which is about 90 ps at SS. Every clock pin is kept under 100 ps at each corner.
set_max_transition -clock_path 100 [all_clocks]

# Mode
# Functional mode holds the scan enable and the test mode low. The layout flow sets
# EQM_SCAN_FREE to leave scan_en open, so that its repair also sees the shift paths.
if {![info exists ::env(EQM_SCAN_FREE)] || !$::env(EQM_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The kit's memories have a typical view only
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Cell bus from the PON MAC cluster
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 500 [get_ports {cell_valid cell_queue[*] cell_sop cell_eop cell_bytes[*] cell_data[*]}]
set_input_delay {*}$core -min 60 [get_ports {cell_valid cell_queue[*] cell_sop cell_eop cell_bytes[*] cell_data[*]}]
set_output_delay {*}$core -max 500 [get_ports cell_ready]
set_output_delay {*}$core -min -60 [get_ports cell_ready]

# AXI4-Lite
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -max 1200 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$cfg -min 0 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_output_delay {*}$cfg -max 1200 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
    axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
    axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# Interlaken links: TX words to the PCS, XOFF calendars from the receive layer
foreach link {0 1 2 3} {
    set tx [at_mean_arrival ilk_tx_clk$link]
    set_output_delay {*}$tx -max 1040 [get_ports "ilk${link}_tx_data\[*\] ilk${link}_tx_hdr\[*\]"]
    set_output_delay {*}$tx -min -40 [get_ports "ilk${link}_tx_data\[*\] ilk${link}_tx_hdr\[*\]"]
    set rx [at_mean_arrival ilk_rx_clk$link]
    set_input_delay {*}$rx -max 1040 [get_ports "ilk${link}_xoff\[*\] ilk${link}_xoff_valid"]
    set_input_delay {*}$rx -min 80 [get_ports "ilk${link}_xoff\[*\] ilk${link}_xoff_valid"]
}

# Downstream pass-through
set dn [at_mean_arrival dn_clk]
set_input_delay {*}$dn -max 500 [get_ports dn_in[*]]
set_input_delay {*}$dn -min 50 [get_ports dn_in[*]]
set_output_delay {*}$dn -max 500 [get_ports dn_out[*]]
set_output_delay {*}$dn -min -50 [get_ports dn_out[*]]

# Scan ports
# Scan ports carry nothing in this mode. Their delays keep them constrained and give the
# layout flow, which leaves scan_en open, a budget for the scan enable tree.
# The top's chains 0 to 4 hold core_clk flops, chain 5 cfg_clk and chains 6 and 7 dn_clk flops.
# Partition n has chains 8 + 16n to 23 + 16n. The last one holds its ilk_tx_clk flops and then its
# ilk_rx_clk flops.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Where the layout flow leaves scan_en open, it also reaches the flops of dn_clk and of the link
# clocks, which are asynchronous to core_clk, so that these paths are timed as crossings with a
# window of 1 ps (-477 ps after one of the top's clock trees). They are no crossings, because the
# enable only moves in shift mode, where every clock port carries the one tester clock, so they
# are cut here. The sign-off holds the enable constant in both modes and never sees them.
if {[info exists ::env(EQM_SCAN_FREE)] && $::env(EQM_SCAN_FREE)} {
    set_false_path -from [get_ports scan_en] -to [get_clocks {dn_clk ilk_tx_clk* ilk_rx_clk*}]
}

set chain_clocks {0 core_clk core_clk 1 core_clk core_clk 2 core_clk core_clk 3 core_clk core_clk
    4 core_clk core_clk 5 cfg_clk cfg_clk 6 dn_clk dn_clk 7 dn_clk dn_clk}
foreach link {0 1 2 3} {
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend chain_clocks [expr {8 + 16 * $link + $chain}] core_clk core_clk
    }
    lappend chain_clocks [expr {23 + 16 * $link}] ilk_tx_clk$link ilk_rx_clk$link
}
foreach {chain first last} $chain_clocks {
    set_input_delay {*}[at_mean_arrival $first] -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $first] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $last] -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $last] -min 0 [get_ports "scan_out\[$chain\]"]
}

# Raw resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg 0 [get_ports cfg_rst_n]
set_input_delay {*}$dn 0 [get_ports dn_rst_n]
foreach link {0 1 2 3} {
    set_input_delay -clock ilk_tx_clk$link 0 [get_ports ilk_tx_rst_n$link]
    set_input_delay -clock ilk_rx_clk$link 0 [get_ports ilk_rx_rst_n$link]
}

# Crossings
# Raw resets assert asynchronously. Every path from them, to the first two flops of a reset
# synchronizer or through its test-mode bypass, is bounded like a crossing, and none has a hold check.
# Scan shift holds them released.
set raw_resets [get_ports {core_rst_n cfg_rst_n dn_rst_n ilk_tx_rst_n* ilk_rx_rst_n*}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n dn_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {ilk_tx_rst_n* ilk_rx_rst_n*}] \
    -to [get_pins {u_port*/ilk_tx_rst_n u_port*/ilk_rx_rst_n}]
set_false_path -hold -from $raw_resets
