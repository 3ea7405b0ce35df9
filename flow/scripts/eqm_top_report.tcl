# eqm_top timing of a saved stage in one mode at one corner: REPORT_ODB, REPORT_MODE (func or shift),
# REPORT_CORNER (SS, TT or FF), PORT_VIEWS; REPORT_TREE=1 behind the clock tree, with global routes
# unless REPORT_PARASITICS is placement

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]

# Libraries of the corner: cells, memories (typical only) and the partition's view
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
        if {![string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
            read_liberty $lib
        }
    }
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}
read_liberty $::env(PORT_VIEWS)/eqm_port_$corner.lib

read_db $::env(REPORT_ODB)
set ::clock_tree_built $tree
read_sdc constraints/eqm_top.$mode.sdc
source $platform/setRC.tcl
if {$tree} {
    set_wire_rc -clock -layer M5
}
set parasitics [expr {$tree ? "global_routing" : "placement"}]
if {[info exists ::env(REPORT_PARASITICS)]} {
    set parasitics $::env(REPORT_PARASITICS)
}
if {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc section {title} {
    puts "\n=== $title"
}

# Worst slack of a group of paths, or a note that none is constrained
proc worst {label kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts [format "%-34s %s none" $label $kind]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-34s %s %8.1f ps  %s -> %s" $label $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

section "Summary ($mode, $corner)"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Groups of the floorplan
set data_banks [get_pins -of_objects [get_cells {u_data_bank*.u_macro}] -filter "direction == input"]
set link_banks [get_pins -of_objects [get_cells {u_link_bank*.u_macro}] -filter "direction == input"]
set ingress [get_cells -filter "is_sequential" {u_ingress.*}]
set free_pool [get_cells -filter "is_sequential" {u_free_pool.*}]
set requests [get_cells -filter "is_sequential" {g_queue*}]
set read_data [get_pins {u_port*/rd_rdata* u_port*/rd_rvalid}]
set link_requests [get_pins {u_port*/lk_valid u_port*/lk_addr*}]
set link_returns [get_pins {u_port*/lk_r*}]

section "Groups ($mode, $corner)"
foreach kind {max min} {
    worst "request queue to data bank" $kind -from $requests -to $data_banks
    worst "any to data bank" $kind -to $data_banks
    worst "free pool to data bank" $kind -from $free_pool -to $data_banks
    worst "into the ingress" $kind -to $ingress
    worst "out of the ingress" $kind -from $ingress
    worst "into the free pool" $kind -to $free_pool
    worst "ingress to link bank" $kind -from $ingress -to $link_banks
    worst "partition to link bank" $kind -through $link_requests -to $link_banks
    worst "link bank to partition" $kind -to $link_returns
    worst "read data to partition" $kind -to $read_data
    worst "dn_in to stage 1" $kind -from [get_ports dn_in*]
    worst "stage 1 to stage 2" $kind -from [get_cells {u_passthrough.u_stage1.*}] \
        -to [get_cells {u_passthrough.u_stage2.*}]
    worst "stage 2 to dn_out" $kind -to [get_ports dn_out*]
}

section "Worst paths ($mode, $corner)"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay max -to $data_banks -format full -digits 1
report_checks -path_delay max -through $link_requests -to $link_banks -format full -digits 1
report_checks -path_delay max -to [get_ports dn_out*] -format full_clock_expanded -digits 1
report_checks -path_delay min -from [get_ports dn_in*] -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
