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
source $::env(EQM_ROUTED_REPAIR)

# Shift mode
# Shift gives the inputs no hold budget beyond the tester's (a minimum delay of 0, against 60 ps
# on the cell bus in functional mode), and its hold is repaired in a round of its own. The
# functional exceptions stay in force, so that this round keeps the raw resets' bounds. A last
# functional round then takes back what the shift round cost, with the scan enable open again as
# the layout flow leaves it.
# The shift round pads to the flow's HOLD_SLACK_MARGIN (15 ps), not to the functional rounds' 18 ps:
# the larger margin was set for the memory inputs behind long clock wires, and in the shift round it
# put hold cells on 1,657 scan inputs (98.3 um2), against 245 (15.9 um2) at 15 ps.
set functional_hold_margin $::env(EQM_ECO_HOLD_MARGIN)
set ::env(EQM_ECO_HOLD_MARGIN) $::env(EQM_ECO_SHIFT_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(EQM_SHIFT_SDC)
source $::env(EQM_ROUTED_REPAIR)
set ::env(EQM_ECO_HOLD_MARGIN) $functional_hold_margin
read_sdc $::env(EQM_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(EQM_ROUTED_REPAIR)

# Timing as the ECO leaves it
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
