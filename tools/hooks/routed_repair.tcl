# The router's repair of a routed design: it extracts, repairs setup, hold and limits, routes and
# extracts again, and takes back a round that loses. Sourced by the top's ECO.
# Slew is repaired to 20% inside its limit and load to 10%. The router prices most nets quickly
# (about 2% off, small nets 5%), and the sign-off found two pins 3% over the 320 ps slew limit that
# the repair had taken as met. At a 10% slew margin, a BUFx3 that the setup repair had put 136 um
# from its load (top of the 85 ps setup margin) read 331.4 ps at SS in the sign-off, so at least
# 15% over the router's reading.
set setup_margin 0
if {[info exists ::env(EQM_ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(EQM_ECO_SETUP_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(EQM_ECO_HOLD_MARGIN) \
    -design_args {-slew_margin 20 -cap_margin 10} \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
