# eqm_top timing ECO on the routed design, ahead of the fillers
# Extracted wires replace the global routes' estimate. What still fails setup, hold or a limit is
# repaired, routed and extracted again by the router's own routed repair (EQM_ROUTED_REPAIR).
set_propagated_clock [all_clocks]

# Setup margin
# Setup is repaired to 25 ps above zero. The sign-off's own extraction prices the long clock wires
# to the far data banks up to 18 ps slower than the router's, so their reads into the partitions
# missed by 24.3 ps at SS (run top-13) where the router read +0.8 ps.
set ::env(EQM_ECO_SETUP_MARGIN) 25
source $::env(EQM_ROUTED_REPAIR)

# Shift mode
# Shift gives the inputs no hold budget beyond the tester's (a minimum delay of 0, against 60 ps
# on the cell bus in functional mode), and its hold is repaired in a round of its own. The
# functional exceptions stay in force, so that this round keeps the raw resets' bounds. A last
# functional round then takes back what the shift round cost, with the scan enable open again as
# the layout flow leaves it.
set ::clock_tree_built 1
read_sdc $::env(EQM_SHIFT_SDC)
source $::env(EQM_ROUTED_REPAIR)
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
