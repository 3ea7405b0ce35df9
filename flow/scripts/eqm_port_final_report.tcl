# Slack, clock insertion and cell shares of the routed partition at each of the flow's corners

# The stock report reads the SPEF once, which leaves the fast corner's hold a few ps off
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}

# Functional mode as the sign-off reads it, with the scan enable held low and port budgets from
# the mean clock arrival on these wires. The flow's own SDC names the register that was nearest
# the mean after the clock tree.
set ::env(EQM_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(EQM_SDC)

foreach corner [sta::corners] {
    set name [$corner name]
    puts [format "final %-5s setup %8.2f  hold %8.2f" $name \
        [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
    report_clock_latency -corner $name
}

# Hold cells and SLVT cells as shares of the cell area, fillers and taps aside
set total 0.0
set hold 0.0
set slvt 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
        set hold [expr {$hold + $area}]
    }
    if {[string match *_SL [$master getName]]} {
        set slvt [expr {$slvt + $area}]
    }
}
puts [format "final cells %.1f um2  hold %.1f%%  SLVT %.1f%%" $total \
    [expr {100 * $hold / $total}] [expr {100 * $slvt / $total}]]
