# Timing view of a routed level at one corner, and its abstract
# VIEW_ODB, VIEW_SPEF, VIEW_SDC, VIEW_CORNER (SS, TT or FF), VIEW_LIB, and VIEW_LEF where the
# abstract is wanted
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)

# One corner a session, so that every arc of the view is that corner's. The kit has two FF
# views of the RVT simple cells, and the flow's platform uses the older one.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {![string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
            read_liberty $lib
        }
    }
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
report_clock_latency
puts [format "view %s setup %.2f hold %.2f" $corner [worst_slack -max] [worst_slack -min]]
foreach clock {core_clk ilk_tx_clk ilk_rx_clk} {
    puts [format "view %s %s mean insertion %.1f" $corner $clock [mean_clock_arrival $clock]]
}

# The top balances its tree against the insertion that the view carries, so the source latency
# stays out of it
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
