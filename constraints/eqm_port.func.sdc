# eqm_port, functional mode (ps, fF)
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ilk_tx_clk -period 2598 [get_ports ilk_tx_clk]
create_clock -name ilk_rx_clk -period 2598 [get_ports ilk_rx_clk]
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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Commit messages, register access and request handshakes, registered at both ends
# The top's registers may see the edge before this partition's mean: in flat timing at FF,
# enq_channel[2] reached u_port1 10.1 ps and core_rst_n 6.9 ps before it (run top-24). These inputs
# and the core reset are held from 25 ps before the mean.
set core_inputs [get_ports {enq_valid enq_channel[*] enq_first[*] enq_cells[*] enq_bytes[*] enq_error
    rd_ready fr_ready reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core -max 667 $core_inputs
set_input_delay {*}$core -min -25 $core_inputs
set core_outputs [get_ports {enq_full[*] rd_valid rd_addr[*] rd_free fr_valid fr_addr[*] reg_rvalid reg_rdata[*]}]
set_output_delay {*}$core -max 667 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Core reset from the top's synchronizer
set_input_delay {*}$core -max 444 [get_ports core_rst_n]
set_input_delay {*}$core -min -25 [get_ports core_rst_n]

# Returned cell data, straight from the top's read tree into the input register
# The memory's clock-to-output and the read tree put rd_rdata at least 109 ps and rd_rvalid 51 ps
# after the partition's mean register clock at FF in flat timing (release 1.1). A hold budget of 0
# made the partition pad these registers against setup, so the budgets keep about half of that.
# Flat timing checks every partition's arrivals against them.
set_input_delay {*}$core -max 889 [get_ports {rd_rvalid rd_rdata[*]}]
set_input_delay {*}$core -min 50 [get_ports {rd_rdata[*]}]
set_input_delay {*}$core -min 25 [get_ports rd_rvalid]

# Link reads: the request leaves combinationally and the entry returns from the link bank
set_output_delay {*}$core -max 667 [get_ports {lk_valid lk_addr[*]}]
set_output_delay {*}$core -min 0 [get_ports {lk_valid lk_addr[*]}]
set_input_delay {*}$core -max 556 [get_ports {lk_rvalid lk_rnext[*] lk_rend lk_rbytes[*] lk_rerror}]
set_input_delay {*}$core -min 0 [get_ports {lk_rvalid lk_rnext[*] lk_rend lk_rbytes[*] lk_rerror}]

# Link side
# These ports count from the clock pin, not from the mean register arrival, because the
# top has no registers on the link clocks and times them from its own clock ports.
set_output_delay -clock ilk_tx_clk -max 1160 [get_ports {tx_data[*] tx_hdr[*]}]
set_output_delay -clock ilk_tx_clk -min -40 [get_ports {tx_data[*] tx_hdr[*]}]
set_input_delay -clock ilk_rx_clk -max 1100 [get_ports {xoff_calendar[*] xoff_valid}]
set_input_delay -clock ilk_rx_clk -min 20 [get_ports {xoff_calendar[*] xoff_valid}]

# Scan ports
# Scan ports carry nothing in this mode. Their delays keep them constrained and give the
# layout flow, which leaves scan_en open, a budget for the scan enable tree.
# Chains 0 to 14 hold core_clk flops. Chain 15 holds the ilk_tx_clk flops and then the ilk_rx_clk flops.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 15} {
        set first $core
        set last $core
    } else {
        set first {-clock ilk_tx_clk}
        set last {-clock ilk_rx_clk}
    }
    set_input_delay {*}$first -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$first -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$last -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$last -min 0 [get_ports "scan_out\[$chain\]"]
}

# Raw link resets
set_input_delay -clock ilk_tx_clk -max 0 [get_ports ilk_tx_rst_n]
set_input_delay -clock ilk_tx_clk -min -60 [get_ports ilk_tx_rst_n]
set_input_delay -clock ilk_rx_clk -max 0 [get_ports ilk_rx_rst_n]
set_input_delay -clock ilk_rx_clk -min -60 [get_ports ilk_rx_rst_n]

# Crossings
# The link clocks are asynchronous to core_clk. Every path between them ends in a
# two-flop synchronizer or in FIFO data that is read only behind a synchronized pointer,
# so the wire is bounded to one core period and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ilk_tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ilk_tx_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ilk_tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ilk_tx_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ilk_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ilk_rx_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ilk_rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ilk_rx_clk]

# The raw link resets assert asynchronously. Their paths to the reset synchronizers' first two
# flops are bounded like a crossing, and none of their paths has a hold check. Scan shift holds
# them released.
set raw_resets [get_ports {ilk_tx_rst_n ilk_rx_rst_n}]
set reset_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == DFFASRHQNx1_ASAP7_75t_R"] -filter "direction == input"]
set_max_delay 1111 -ignore_clock_latency -from $raw_resets -to $reset_pins
set_false_path -hold -from $raw_resets
