# eqm_top timing ECO on the routed design, ahead of the fillers
# Extracted wires replace the global routes' estimate. What still fails setup, hold or a limit is
# repaired, routed and extracted again by the router's own routed repair (EQM_ROUTED_REPAIR).
set_propagated_clock [all_clocks]
source $::env(EQM_ROUTED_REPAIR)

# Timing as the ECO leaves it
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
