# Shift constraints with the scan enable held low, so that the D pins cut there are live, for checks-selftest
source constraints/eqm_port.shift.sdc
set_case_analysis 0 [get_ports scan_en]
