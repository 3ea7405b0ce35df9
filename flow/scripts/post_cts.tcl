# Timing repair after the clock tree, against port budgets taken from the built tree

# Scan chains again, now by clock leaf
set scan_order leaf
source [file join [file dirname [info script]] scan_stitch.tcl]

# The wires go first, because the port budgets take the mean clock arrival that they give
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(EQM_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
