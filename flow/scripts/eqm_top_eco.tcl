# eqm_top timing ECO on the routed design, ahead of the fillers
# Extracted wires replace the global routes' estimate. What still fails setup, hold or a limit is
# repaired, routed and extracted again by the router's own routed repair (EQM_ROUTED_REPAIR).
set_propagated_clock [all_clocks]

# Setup margin
# Setup is repaired to 85 ps above zero, for the specification's setup margin of +62.0 ps at SS in
# the sign-off. The router's extraction gives vias no resistance, since the kit's technology LEF
# has none for its cut layers, while the sign-off's extraction takes the platform's value for each
# via. OpenROAD's extraction of the top of make signoff at 40b1277 read its worst setup at SS as
# +47.3 ps with the rules alone and +35.8 ps, the sign-off's figure, with those via values. The far
# data banks' reads into the partitions are long wires with many vias: in run top-26 the router
# read them at +61.6 ps and the sign-off at +42.0 ps, 19.6 ps apart, and in run top-13 at +0.8 ps
# against -24.3 ps. The margin is that gap above +62.0 ps, with 3 ps to spare.
set ::env(EQM_ECO_SETUP_MARGIN) 85

# Memory inputs
# The sign-off reads the memories' long clock wires slower than the router, so hold into a memory
# reads worse there: in make signoff at 40b1277 the router's last reading was +15.1 ps and the
# sign-off's +9.9 ps at FF, into u_data_bank2. The functional rounds give the memories' clock pins
# 3 ps more hold uncertainty than the clocks' 10 ps, in place of an 18 ps margin for every path,
# which in release 1.2 also padded 1,081 scan hops under one leaf (63.2 um2).
proc memory_hold_uncertainty {} {
    set pins {}
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
        foreach name {clk rclk wclk} {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {[llength $pin]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] != 20} {
        error "eqm_top ECO: [llength $pins] memory clock pins, 20 expected"
    }
    set_clock_uncertainty -setup 30 $pins
    set_clock_uncertainty -hold 13 $pins
}
memory_hold_uncertainty
source $::env(EQM_ROUTED_REPAIR)

# Shift mode
# Shift gives the inputs no hold budget beyond the tester's (a minimum delay of 0, against 60 ps
# on the cell bus in functional mode), and its hold is repaired in a round of its own. The
# functional exceptions stay in force, so that this round keeps the raw resets' bounds. A last
# functional round then takes back what the shift round cost, with the scan enable open again as
# the layout flow leaves it.
# The shift round pads to its own margin, EQM_ECO_SHIFT_HOLD_MARGIN: at 18 ps (run top-27) it put
# hold cells on 1,657 scan inputs (98.3 um2), against 245 (15.9 um2) at 15 ps.
set functional_hold_margin $::env(EQM_ECO_HOLD_MARGIN)
set ::env(EQM_ECO_HOLD_MARGIN) $::env(EQM_ECO_SHIFT_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(EQM_SHIFT_SDC)
source $::env(EQM_ROUTED_REPAIR)
set ::env(EQM_ECO_HOLD_MARGIN) $functional_hold_margin
read_sdc $::env(EQM_SDC)
unset_case_analysis [get_ports scan_en]
memory_hold_uncertainty
source $::env(EQM_ROUTED_REPAIR)

# Timing as the ECO leaves it
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
