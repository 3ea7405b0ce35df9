# The router's repair of a routed design: it extracts, repairs setup, hold and limits, routes and
# extracts again, and takes back a round that loses. Sourced by the top's ECO.
repair_routed_timing -hold_margin $::env(EQM_ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
