# eqm_port, scan shift mode (ps, fF)
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
# Every clock port carries the 100 MHz tester clock, all in phase, so paths between the
# domains are timed like any other.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ilk_tx_clk -period 10000 [get_ports ilk_tx_clk]
create_clock -name ilk_rx_clk -period 10000 [get_ports ilk_rx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 80 [get_clocks {ilk_tx_clk ilk_rx_clk}]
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
set_case_analysis 1 [get_ports {ilk_tx_rst_n ilk_rx_rst_n}]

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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Core interface
set core_inputs [get_ports {core_rst_n enq_valid enq_channel[*] enq_first[*] enq_cells[*] enq_bytes[*] enq_error rd_ready rd_rvalid rd_rdata[*] fr_ready lk_rvalid
    lk_rnext[*] lk_rend lk_rbytes[*] lk_rerror reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {enq_full[*] rd_valid rd_addr[*] rd_free fr_valid fr_addr[*]
    lk_valid lk_addr[*] reg_rvalid reg_rdata[*]}]
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Link side, counted from the clock pins
set_output_delay -clock ilk_tx_clk -max 2560 [get_ports {tx_data[*] tx_hdr[*]}]
set_output_delay -clock ilk_tx_clk -min 0 [get_ports {tx_data[*] tx_hdr[*]}]
set_input_delay -clock ilk_rx_clk -max 2560 [get_ports {xoff_calendar[*] xoff_valid}]
set_input_delay -clock ilk_rx_clk -min -60 [get_ports {xoff_calendar[*] xoff_valid}]

# Scan chains
# Chains 0 to 14 hold core_clk flops. Chain 15 holds the ilk_tx_clk flops and then the ilk_rx_clk flops.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 15} {
        set first $core
        set last $core
    } else {
        set first {-clock ilk_tx_clk}
        set last {-clock ilk_rx_clk}
    }
    set_input_delay {*}$first -max 2500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$first -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$last -max 2500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$last -min 0 [get_ports "scan_out\[$chain\]"]
}
