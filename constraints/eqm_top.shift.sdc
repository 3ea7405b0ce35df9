# eqm_top, scan shift mode (ps, fF)
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
# Every clock port carries the 100 MHz tester clock, all in phase, so paths between the
# domains are timed like any other.
set clock_ports {core_clk cfg_clk dn_clk ilk_tx_clk0 ilk_tx_clk1 ilk_tx_clk2 ilk_tx_clk3
    ilk_rx_clk0 ilk_rx_clk1 ilk_rx_clk2 ilk_rx_clk3}
foreach port $clock_ports {
    create_clock -name $port -period 10000 [get_ports $port]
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
# Shift holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Raw resets
# The tester holds every raw reset released while it shifts, as the scan shift simulation does,
# so the synchronizers' flops see no reset edge in this mode.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n dn_rst_n ilk_tx_rst_n* ilk_rx_rst_n*}]

# Functional inputs of the scan flops
# With scan_en high every scan flop takes SI, so no shift path ends at its D pin. The kit's scan
# flop views condition their D checks on SE low but also carry an unconditioned default arc,
# which the timer keeps under case analysis, so their hold checks are cut here. Setup between
# registers stays, as the bound on the crossings among them, and paths from the inputs are cut
# whole, so that no input keeps a setup check without its hold check. The project's scan check
# proves that each cut pin is the D pin of a scan flop whose SE is held at 1 in this mode.
# The synthesized netlist has no scan flops yet, so the cut waits for the layout's.
# The clock ports stay out of the inputs' cut: with them in it, every clock arrival carried the
# exception's state, and one shift session of the partition had not ended after an hour.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    set scan_data_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
    set_false_path -hold -to $scan_data_pins
    set_false_path -from [all_inputs -no_clocks] -to $scan_data_pins
}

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

# Tester budgets, each port on the clock of its own domain
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {cell_valid cell_queue[*] cell_sop cell_eop cell_bytes[*] cell_data[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 [get_ports cell_ready]
set_output_delay {*}$core -min 0 [get_ports cell_ready]

set cfg [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$cfg -max 2000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set cfg_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
    axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$cfg -max 2000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

foreach link {0 1 2 3} {
    set tx [at_mean_arrival ilk_tx_clk$link]
    set_output_delay {*}$tx -max 2000 [get_ports "ilk${link}_tx_data\[*\] ilk${link}_tx_hdr\[*\]"]
    set_output_delay {*}$tx -min 0 [get_ports "ilk${link}_tx_data\[*\] ilk${link}_tx_hdr\[*\]"]
    set rx [at_mean_arrival ilk_rx_clk$link]
    set_input_delay {*}$rx -max 2000 [get_ports "ilk${link}_xoff\[*\] ilk${link}_xoff_valid"]
    set_input_delay {*}$rx -min 0 [get_ports "ilk${link}_xoff\[*\] ilk${link}_xoff_valid"]
}

set dn [at_mean_arrival dn_clk]
set_input_delay {*}$dn -max 2000 [get_ports dn_in[*]]
set_input_delay {*}$dn -min 0 [get_ports dn_in[*]]
set_output_delay {*}$dn -max 2000 [get_ports dn_out[*]]
set_output_delay {*}$dn -min 0 [get_ports dn_out[*]]

# Scan chains
# The top's chains 0 to 4 hold core_clk flops, chain 5 cfg_clk and chains 6 and 7 dn_clk flops.
# Partition n has chains 8 + 16n to 23 + 16n. The last one holds its ilk_tx_clk flops and then its
# ilk_rx_clk flops.
set chain_clocks {0 core_clk core_clk 1 core_clk core_clk 2 core_clk core_clk 3 core_clk core_clk
    4 core_clk core_clk 5 cfg_clk cfg_clk 6 dn_clk dn_clk 7 dn_clk dn_clk}
foreach link {0 1 2 3} {
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend chain_clocks [expr {8 + 16 * $link + $chain}] core_clk core_clk
    }
    lappend chain_clocks [expr {23 + 16 * $link}] ilk_tx_clk$link ilk_rx_clk$link
}
foreach {chain first last} $chain_clocks {
    set_input_delay {*}[at_mean_arrival $first] -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $first] -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $last] -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $last] -min 0 [get_ports "scan_out\[$chain\]"]
}
