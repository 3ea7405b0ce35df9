# Flat timing of the top with its four partitions, one mode and one corner a session
# FLAT_MODE, FLAT_CORNER, FLAT_TOP_NETLIST, FLAT_PORT_NETLIST, FLAT_TOP_SPEF, FLAT_PORT_SPEF, FLAT_ITEMS
# (any of timing, clocks, slew); FLAT_SDC replaces constraints/eqm_top.MODE.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set items $::env(FLAT_ITEMS)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/eqm_top.$mode.sdc"}]
set failures 0
proc result {item passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts "[expr {$passed ? {PASS} : {FAIL}}] $item: $detail"
}
proc give_up {message} {
    puts "FAIL check_flat: $message"
    exit 1
}
proc ps {value} {
    format %.1f $value
}
foreach name {FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_TOP_SPEF FLAT_PORT_SPEF} {
    if {![file readable $::env($name)]} {
        give_up "$name: no file $::env($name)"
    }
}
if {![file readable $sdc]} {
    give_up "no constraints $sdc"
}

# Libraries of the corner. The memories have a typical view only, which the SDC derates.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
    if {![llength $libs]} {
        give_up "no $vt libraries for corner $corner"
    }
    foreach lib $libs {
        if {![string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
            read_liberty $lib
        }
    }
}
foreach memory {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}

# Both netlists, linked through the partition's module, so that every partition is timed from its
# own gates and wires and not from its abstract
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
link_design eqm_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == eqm_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    give_up "[llength $partitions] instances of eqm_port in the top's netlist, expected 4"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PORT_SPEF)
}

# Any clock_path slew limit is recorded as the constraints set it, then applied as usual
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global slew_limits
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp $args {^[0-9.]+$}]
        set objects [lindex $args end]
        lappend slew_limits $value [lmap clock $objects {get_name $clock}]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# The SDC's port budgets count from the mean clock arrival at the registers. Its helper measures
# every register of the design at each call, which takes minutes a call on the flat design. The
# check answers those calls itself, from the top's own registers, as sign-off measures them with
# the partitions as macros: the register nearest the mean becomes the reference pin, and a clock
# with no register at the top keeps its ideal edge.
set helper [file normalize /opt/signoff/sdc.tcl]
rename source tcl_source
proc source {args} {
    global helper
    if {[file normalize [lindex $args end]] eq $helper} {
        return
    }
    uplevel 1 [list tcl_source {*}$args]
}
set top_sinks {}
proc top_sinks {clock} {
    global top_sinks partitions
    if {[dict exists $top_sinks $clock]} {
        return [dict get $top_sinks $clock]
    }
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [$pin instance]
        if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0 || [get_property $cell is_macro] ||
            [llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
            continue
        }
        set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        lappend found [list $middle $name $pin]
    }
    dict set top_sinks $clock $found
    return $found
}
proc mean_clock_arrival {clock {corner ""}} {
    set sinks [top_sinks $clock]
    if {![llength $sinks]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}
}
proc at_mean_arrival {clock} {
    set sinks [top_sinks $clock]
    if {![llength $sinks]} {
        return [list -clock $clock]
    }
    set mean [mean_clock_arrival $clock]
    set ranked [lmap sink $sinks {list [expr {abs([lindex $sink 0] - $mean)}] [lindex $sink 1] [lindex $sink 2]}]
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
read_sdc $sdc
rename source {}
rename tcl_source source
set_propagated_clock [all_clocks]

# The partition's own crossings, which its SDC gives in its own names, for each instance with its
# link's clocks and resets. These copy the crossings section of constraints/eqm_port.func.sdc and
# must follow it. The shift mode times every clock as one tester clock and has no crossings.
if {$mode eq "func"} {
    foreach partition $partitions {
        set link [string range $partition end end]
        foreach {from to} [list core_clk ilk_tx_clk$link ilk_tx_clk$link core_clk ilk_rx_clk$link core_clk core_clk ilk_rx_clk$link] {
            set_max_delay 1111 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
        set reset_pins [get_pins -of_objects [get_cells "$partition/*" -filter "ref_name == DFFASRHQNx1_ASAP7_75t_R"] \
            -filter "direction == input"]
        set_max_delay 1111 -ignore_clock_latency -from [get_ports "ilk_tx_rst_n$link ilk_rx_rst_n$link"] -to $reset_pins
    }
}
puts "check_flat: $mode $corner, partitions $partitions, [llength [all_registers -clock_pins]] register clock pins"

# Parasitics on every net that has a load. The memories' unused outputs and the full adders' unused
# carry outputs drive nets with no load, which the extraction leaves out.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "unparsed parasitic annotation report: $annotation"
}
set listed [lmap line [split $annotation "\n"] {expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]}}]
if {[llength $listed] != $unannotated + $partial} {
    give_up "the parasitic annotation report lists [llength $listed] drivers for [expr {$unannotated + $partial}]"
}
set missing {}
foreach name $listed {
    set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend missing $name
    }
}
result parasitics/$mode/$corner [expr {![llength $missing]}] \
    "[llength $missing] loaded nets without full parasitics[expr {[llength $missing] ? ", driven from [lrange $missing 0 4]" : ""}], [expr {$unannotated + $partial - [llength $missing]}] drivers without a load left out"

if {"timing" in $items} {
    # Setup and hold, recovery and removal included
    foreach {kind label} {max setup min hold} {
        set worst [sta::worst_slack_cmd $kind]
        set total [sta::total_negative_slack_cmd $kind]
        if {$worst eq "" || $worst > 1e29} {
            give_up "no $label paths in $mode at $corner"
        }
        set worst [expr {$worst * 1e12}]
        set total [expr {$total * 1e12}]
        set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
        set endpoints [expr {[llength $paths] ? "[get_full_name [get_property [lindex $paths 0] startpoint]] -> [get_full_name [get_property [lindex $paths 0] endpoint]]" : ""}]
        result $label/$mode/$corner [expr {$worst >= 0}] "WNS [ps $worst] ps, TNS [ps $total] ps, worst path $endpoints"
    }

    # Paths across a partition's boundary, the part that neither level's own timing sees whole
    set boundary [get_pins [lmap partition $partitions {format "%s/*" $partition}]]
    foreach {kind label} {max setup min hold} {
        set paths [find_timing_paths -path_delay $kind -through $boundary -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            give_up "no $label path crosses a partition's boundary"
        }
        set worst [lindex $paths 0]
        set slack [get_property $worst slack]
        result boundary_$label/$mode/$corner [expr {$slack >= 0}] \
            "worst [ps $slack] ps, [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
        foreach path [lrange $paths 0 9] {
            puts [format "  %-5s %9s ps  %s -> %s" $label [ps [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 1
    report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 1
}

if {"clocks" in $items} {
    # Insertion is the late arrival of the rising edge at each clock pin of a register or memory,
    # from the top's clock port, and skew is the spread of those arrivals over a set of pins.
    set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
    set sinks [concat [all_registers -clock_pins] \
        [get_pins -of_objects $memories -filter "is_register_clock == 1"]]
    set arrivals {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set level top
        foreach partition $partitions {
            if {[string first "$partition/" $name] == 0} {
                set level $partition
            }
        }
        set arrival [get_property $pin arrival_max_rise]
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [get_name $clock] [list $level $arrival $name]
        }
    }
    proc spread {entries} {
        set sorted [lsort -real -index 1 $entries]
        list [lindex $sorted 0] [lindex $sorted end] [llength $entries]
    }
    proc describe {entries} {
        lassign [spread $entries] low high count
        format "%d pins, %s to %s ps (%s to %s)" $count [ps [lindex $low 1]] [ps [lindex $high 1]] \
            [lindex $low 2] [lindex $high 2]
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        if {![dict exists $arrivals $clock]} {
            result insertion/$clock/$corner 0 "no register or memory clock pin is reached"
            continue
        }
        set entries [dict get $arrivals $clock]
        lassign [spread $entries] low high
        set insertion [lindex $high 1]
        set skew [expr {[lindex $high 1] - [lindex $low 1]}]
        if {$clock eq "core_clk"} {
            result insertion/$clock/$corner [expr {$insertion <= 600}] "[ps $insertion] ps, at most 600; [describe $entries]"
            result skew_across/$clock/$corner [expr {$skew <= 100}] "[ps $skew] ps, at most 100"
            foreach level [concat top $partitions] {
                set own [lsearch -all -inline -index 0 $entries $level]
                if {![llength $own]} {
                    result skew/$clock/$level/$corner 0 "no $clock pin in $level"
                    continue
                }
                lassign [spread $own] low high
                set skew [expr {[lindex $high 1] - [lindex $low 1]}]
                result skew/$clock/$level/$corner [expr {$skew <= 80}] "[ps $skew] ps, at most 80; [describe $own]"
            }
        } else {
            result insertion/$clock/$corner [expr {$insertion <= 350}] "[ps $insertion] ps, at most 350; [describe $entries]"
            result skew/$clock/$corner [expr {$skew <= 80}] "[ps $skew] ps, at most 80"
        }
    }
}

if {"slew" in $items} {
    # Every leaf pin of a clock network: buffer, gate and mux pins, and the clock pins they feed
    set network [get_pins -hierarchical -filter "is_clock == 1" *]
    if {![llength $network]} {
        give_up "no clock network pins found"
    }
    set worst 0.0
    set worst_pin ""
    foreach pin $network {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {![llength $slew_limits]} {
        result clock_slew/$mode/$corner 0 "$sdc sets no set_max_transition -clock_path; worst clock-network slew [ps $worst] ps at $worst_pin over [llength $network] pins"
    }
    foreach {limit clocks} $slew_limits {
        set over 0
        set measured 0
        set worst 0.0
        set worst_pin ""
        foreach pin $network {
            set names [lmap clock [get_property $pin clocks] {get_name $clock}]
            if {![llength [lmap name $names {expr {$name in $clocks ? $name : [continue]}}]]} {
                continue
            }
            incr measured
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {!$measured} {
            result clock_slew/$mode/$corner 0 "limit $limit ps on $clocks reaches no clock-network pin"
            continue
        }
        result clock_slew/$mode/$corner [expr {$over == 0}] \
            "worst [ps $worst] ps at $worst_pin, limit $limit ps on $clocks, $over of $measured pins over"
    }
}

puts "check_flat: $mode $corner, $failures failed"
if {$failures} {
    exit 1
}
