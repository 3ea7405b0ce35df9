# Parasitics of the final eqm_top for each corner: SPEF_ODB, SPEF_PREFIX
# The kit has one set of extraction rules, so SS, TT and FF carry the same values under their
# own names, for flat timing that reads a file per corner.
read_db $::env(SPEF_ODB)
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
foreach corner {SS TT FF} {
    write_spef $::env(SPEF_PREFIX)_$corner.spef
}
