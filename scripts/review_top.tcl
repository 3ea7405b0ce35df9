# Worst bank returns and pass-through paths of the routed top at one corner: REVIEW_CORNER,
# REVIEW_ODB and REVIEW_SPEF (the sign-off's layout and parasitics), PORT_VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REVIEW_CORNER)
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
        if {![string match *SIMPLE_RVT_FF_nldm_250407* $lib]} { read_liberty $lib }
    }
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} { read_liberty $lib_dir/$memory.lib }
read_liberty $::env(PORT_VIEWS)/eqm_port_$corner.lib
read_db $::env(REVIEW_ODB)
set ::clock_tree_built 1
read_sdc constraints/eqm_top.func.sdc
read_spef $::env(REVIEW_SPEF)

# Worst path of a group
proc worst {label kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} { puts [format "REVIEW %-28s %s none" $label $kind]; return }
    set path [lindex $paths 0]
    puts [format "REVIEW %-28s %s %8.1f ps  %s -> %s" $label $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Link returns and data reads by bank
set lk_pins {}
foreach port {0 1 2 3} { foreach name {lk_rvalid lk_rnext* lk_rend lk_rbytes* lk_rerror} { lappend lk_pins {*}[get_pins u_port$port/$name] } }
set rd_pins {}
foreach port {0 1 2 3} { lappend rd_pins {*}[get_pins u_port$port/rd_rdata*] }
for {set bank 0} {$bank < 8} {incr bank} {
    set from [get_cells u_link_bank$bank.u_macro]
    if {[llength $from]} { worst "link bank $bank return" max -from $from -to $lk_pins }
}
for {set bank 0} {$bank < 8} {incr bank} {
    set from [get_cells u_data_bank$bank.u_macro]
    if {[llength $from]} { worst "data bank $bank read" max -from $from -to $rd_pins }
}

# Pass-through
worst "dn stage 2 to dn_out" max -to [get_ports dn_out*]
worst "dn stage 2 to dn_out" min -to [get_ports dn_out*]
worst "dn_in to stage 1" max -from [get_ports dn_in*]
worst "dn_in to stage 1" min -from [get_ports dn_in*]
report_clock_latency -clock dn_clk -digits 1

# Spine between the east data banks and the link banks
set block [ord::get_db_block]
set west [[[$block findInst u_data_bank1.u_macro] getBBox] xMax]
set east [[[$block findInst u_link_bank0.u_macro] getBBox] xMin]
puts "SPINE [expr {$west / 1000.0}] [expr {$east / 1000.0}] [expr {[[$block getDieArea] yMax] / 1000.0}]"
