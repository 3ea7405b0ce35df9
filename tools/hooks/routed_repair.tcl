# The router's repair of a routed design: it extracts, repairs setup, hold and limits, routes and
# extracts again, and takes back a round that loses. Sourced by the top's ECO.
# Slew and load are repaired to 10% inside their limits, because the router prices most nets
# quickly (about 2% off, small nets 5%), and the sign-off found two pins 3% over the 320 ps slew
# limit that the repair had taken as met.
set setup_margin 0
if {[info exists ::env(EQM_ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(EQM_ECO_SETUP_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(EQM_ECO_HOLD_MARGIN) \
    -design_args {-slew_margin 10 -cap_margin 10} \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
