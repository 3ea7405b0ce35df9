# Timing view of the routed top at one corner, and its abstract for the chip
# VIEW_DEF, VIEW_LEFS, VIEW_PORT_LIB, VIEW_SPEF, VIEW_SDC, VIEW_CORNER, VIEW_LIB, and VIEW_LEF where
# the abstract is wanted
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)

# One corner a session, as for the partition's views
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {![string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
            read_liberty $lib
        }
    }
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}
read_liberty $::env(VIEW_PORT_LIB)

# The final layout from its DEF, which both the router and the sign-off read
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
puts [format "view %s setup %.2f hold %.2f" $corner [worst_slack -max] [worst_slack -min]]
foreach clock {core_clk cfg_clk dn_clk} {
    puts [format "view %s %s mean insertion %.1f" $corner $clock [mean_clock_arrival $clock]]
}

# The chip balances its own tree against the insertion in the view
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
