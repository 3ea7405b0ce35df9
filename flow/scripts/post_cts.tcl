# Timing repair after the clock tree, against port budgets taken from the built tree

# Scan chains again, by clock leaf. The new hops missed the placement's buffering of long wires.
source $::env(SCAN_RESTITCH_TCL)
estimate_parasitics -placement
repair_design_helper

# The wires go first, because the port budgets take the mean clock arrival that they give
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(EQM_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
