# Proof of the shift mode's false paths to the scan flops' D pins, for one level
# SCAN_D_LEVEL (eqm_port or eqm_top), SCAN_D_NETLISTS (the level's final netlist, and for the top
# the partition's after it), SCAN_D_SDC (the shift constraints as the sign-off reads them)
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(SCAN_D_LEVEL)
set sdc $::env(SCAN_D_SDC)
proc give_up {message} {
    global level
    puts "FAIL check_scan_d/$level: $message"
    exit 1
}
foreach file [concat $::env(SCAN_D_NETLISTS) [list $sdc]] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}

# Libraries and netlists
# Case analysis needs only the cells' functions, so the slow corner serves.
set lib_dir $platform/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*] {
    read_liberty $lib
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}
foreach netlist $::env(SCAN_D_NETLISTS) {
    read_verilog $netlist
}
link_design $level
read_sdc $sdc

# Every scan flop must take SI in this mode
# The SDC cuts the D pins of every SDFH cell, so each of them must see SE at a constant 1.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
    give_up "no scan flops in $::env(SCAN_D_NETLISTS)"
}
set held 0
set open {}
foreach cell $scan_flops {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $enable] != 1 || [llength $data] != 1} {
        give_up "[get_full_name $cell] has no single SE and D pin"
    }
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
        incr held
    } else {
        lappend open "[get_full_name $cell] (SE [sta::pin_sim_logic_value $enable])"
    }
}
set other [get_cells -hierarchical -filter "is_sequential == true && ref_name !~ SDFH*"]
set kinds [lsort -unique [lmap cell $other {get_property $cell ref_name}]]
set verdict [expr {[llength $open] ? "FAIL" : "PASS"}]
set detail "$held of [llength $scan_flops] scan flops see SE at 1 under $sdc"
if {[llength $open]} {
    append detail ", not held: [lrange $open 0 4]"
}
puts "$verdict scan_d/$level: $detail; [llength $other] other sequential cells ($kinds) keep their D checks"
puts "check_scan_d: $level, [llength $open] failed"
