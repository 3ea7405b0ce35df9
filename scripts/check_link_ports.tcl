# Tester budgets of the top's link ports in scan shift, against each port's own link clock
# LINK_CORNER, LINK_TOP_NETLIST, LINK_TOP_SPEF, LINK_PORT_VIEWS (folder of eqm_port_CORNER.lib),
# LINK_SDC (the shift constraints as the sign-off reads them), LINK_WORK (a folder for the written SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LINK_CORNER)
set sdc $::env(LINK_SDC)
set view $::env(LINK_PORT_VIEWS)/eqm_port_$corner.lib
set failures 0
proc result {item passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts "[expr {$passed ? {PASS} : {FAIL}}] $item: $detail"
}
proc give_up {message} {
    global corner
    puts "FAIL check_link_ports/$corner: $message"
    exit 1
}
foreach file [list $::env(LINK_TOP_NETLIST) $::env(LINK_TOP_SPEF) $view $sdc] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}

# The top as the sign-off reads it, with the partitions as their timing views
set lib_dir $platform/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*_*VT_${corner}_nldm_2*.lib*] {
    if {![string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
        read_liberty $lib
    }
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}
read_liberty $view
read_verilog $::env(LINK_TOP_NETLIST)
link_design eqm_top
read_spef $::env(LINK_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Mean arrival of a clock at the top's own registers, as the SDC's helper takes it: macros, clock
# gates and dividers are left out, and a clock with no such register keeps the edge at its port.
proc top_mean {clock} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] ||
            [llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
            continue
        }
        lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    if {![llength $times]} {
        return [list 0.0 0]
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# Port delays as the timer holds them
set written $::env(LINK_WORK)/link_ports_$corner.sdc
file delete $written
write_sdc -no_timestamp $written
if {![file readable $written]} {
    give_up "the constraints were not written to $written"
}
set delays {}
set channel [open $written]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*) -(min|max) .*\[get_ports \{(\S+)\}\]$} \
        $line -> way value clock rest side port]} {
        if {[string match *-reference_pin* $rest] && ![regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $rest -> reference]} {
            give_up "unparsed reference pin in: $line"
        }
        dict lappend delays $port [list $way $side $value $clock [expr {[info exists reference] ? $reference : ""}]]
        unset -nocomplain reference
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
        give_up "unparsed port delay: $line"
    }
}
close $channel

# Each link's ports, their own clock and the tester's window [0, 2000] ps
set window {0.0 2000.0}
set rounding 0.5
foreach link {0 1 2 3} {
    set groups [list \
        ilk_rx_clk$link [concat [get_ports "ilk${link}_xoff\[*\] ilk${link}_xoff_valid"] [get_ports ilk_rx_rst_n$link]] \
        ilk_tx_clk$link [concat [get_ports "ilk${link}_tx_data\[*\] ilk${link}_tx_hdr\[*\]"] [get_ports ilk_tx_rst_n$link]]]
    foreach {own ports} $groups {
        lassign [top_mean $own] mean registers
        set short {}
        set foreign {}
        set low -1e9
        set high 1e9
        set held {}
        foreach port $ports {
            set name [get_full_name $port]
            if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
                lappend held $name
                continue
            }
            if {![dict exists $delays $name]} {
                lappend short "$name (no delay)"
                continue
            }
            set sides {}
            foreach entry [dict get $delays $name] {
                lassign $entry way side value clock reference
                if {$clock ne $own} {
                    lappend short "$name (on $clock)"
                    continue
                }
                set edge 0.0
                if {$reference ne ""} {
                    set pin [get_pins $reference]
                    set edge [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
                }
                set shift [expr {($edge - $mean) * ($way eq "input" ? 1 : -1)}]
                dict lappend sides $side [expr {$value + $shift}]
            }
            if {![dict exists $sides min] || ![dict exists $sides max]} {
                lappend short "$name (no -min and -max)"
                continue
            }
            set least [tcl::mathfunc::max {*}[dict get $sides min]]
            set most [tcl::mathfunc::min {*}[dict get $sides max]]
            set low [expr {max($low, $least)}]
            set high [expr {min($high, $most)}]
            if {$least > [lindex $window 0] + $rounding || $most < [lindex $window 1] - $rounding} {
                lappend short "$name \[$least, $most\]"
            }

            # Clocks at the far end of the port's paths
            set way [get_property $port direction]
            set paths [expr {$way eq "input" ? [find_timing_paths -from $port -path_delay min_max -group_path_count 100 -endpoint_path_count 1]
                : [find_timing_paths -to $port -path_delay min_max -group_path_count 100]}]
            foreach path $paths {
                set far [get_property $path [expr {$way eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
                if {$far ne "" && [get_name $far] ne $own} {
                    dict set foreign [get_name $far] $name
                }
            }
        }
        set basis [expr {$registers ? "the mean arrival at $registers top registers, [format %.1f $mean] ps" : "its edge at the port, since the top has no register of it"}]
        result link_budget/$own/$corner [expr {![llength $short]}] \
            "[expr {[llength $ports] - [llength $held]}] ports against $basis: \[[format %.1f $low], [format %.1f $high]\] ps for \[0, 2000\][expr {[llength $short] ? ", short: [lrange $short 0 4]" : ""}]"
        set others [dict keys $foreign]
        if {[llength $held]} {
            puts "     held by case analysis, so not judged: $held"
        }
        puts "     paths of these ports reach [expr {[llength $others] ? "also $others (from [lsort -unique [dict values $foreign]])" : "only $own registers"}]"
    }
}
puts "check_link_ports: $corner, $failures failed"
if {$failures} {
    exit 1
}
