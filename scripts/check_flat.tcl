# Flat timing of the top with its four partitions, one mode and one corner a session
# FLAT_MODE, FLAT_CORNER, FLAT_TOP_NETLIST, FLAT_PORT_NETLIST, FLAT_TOP_SPEF, FLAT_PORT_SPEF, FLAT_ITEMS
# (any of timing, clocks, slew); FLAT_SDC replaces constraints/eqm_top.MODE.sdc and FLAT_PORT_SDC
# constraints/eqm_port.func.sdc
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
set port_sdc [expr {[info exists ::env(FLAT_PORT_SDC)] ? $::env(FLAT_PORT_SDC) : "constraints/eqm_port.func.sdc"}]
if {$mode eq "func" && "timing" in $items && ![file readable $port_sdc]} {
    give_up "no partition constraints $port_sdc"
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
proc is_sink {pin} {
    set cell [$pin instance]
    expr {![get_property $cell is_macro] &&
        ![llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]}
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
        if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0 || ![is_sink $pin]} {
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

# Hold budgets of the partition's core_clk inputs, which its layout pads against. Its SDC runs in
# a safe interpreter whose commands only record, so that a budget set in a loop or through a variable
# is read as the timer reads it. A command beyond the SDC's own and the helper, or a core_clk
# minimum delay in any other form than the mean register arrival and a list of port names, stops
# the check.
if {"timing" in $items && $mode eq "func"} {
    set budgets {}
    proc record_budget {line arguments} {
        global budgets port_sdc
        set clock ""
        set reference ""
        set bounds {}
        set flags {}
        set values {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            switch -glob -- $word {
                -clock {set clock [lindex $arguments [incr index]]}
                -reference_pin {set reference [lindex $arguments [incr index]]}
                -min - -max {lappend bounds $word}
                -* {
                    if {[string is double -strict $word]} {
                        lappend values $word
                    } else {
                        lappend flags $word
                    }
                }
                default {lappend values $word}
            }
        }
        if {![string match $clock core_clk] || $bounds eq "-max"} {
            return
        }
        lassign $values value ports
        if {$reference ne "mean_register_clock" || [llength $flags] || [llength $values] != 2 ||
            ![string is double -strict $value] || [llength $ports] != 2 || [lindex $ports 0] ne "get_ports" ||
            [string match -* [lindex $ports 1]]} {
            give_up "$port_sdc line $line: unread core_clk minimum delay set_input_delay $arguments"
        }
        foreach pattern [lindex $ports 1] {
            dict lappend budgets $line [list $value $pattern]
        }
    }
    proc read_source {file} {
        global helper port_sdc
        if {[file normalize $file] ne $helper} {
            give_up "$port_sdc sources $file, which the budget check does not follow"
        }
    }
    set reader [interp create -safe]
    $reader alias record_budget record_budget
    $reader alias source read_source
    $reader alias give_up give_up
    $reader eval {
        proc at_mean_arrival {clock} {
            list -clock $clock -reference_pin mean_register_clock
        }
        proc get_ports {args} {
            list get_ports {*}$args
        }
        proc get_clocks {args} {
            lindex $args end
        }
        proc set_input_delay {args} {
            set frame [info frame -1]
            record_budget [expr {[dict exists $frame line] ? [dict get $frame line] : "?"}] $args
        }
        proc unknown {command args} {
            if {![regexp {^(set|create|get|all)_} $command]} {
                error "unknown command $command"
            }
        }
    }
    set channel [open $port_sdc]
    set text [read $channel]
    close $channel
    if {[catch {$reader eval $text} message]} {
        give_up "$port_sdc: $message"
    }
    interp delete $reader
    if {![llength $budgets]} {
        give_up "$port_sdc sets no core_clk minimum input delay"
    }

    # Mean clock arrival of each partition's registers, as top_sinks takes it for the top
    set middles {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set level [lindex [split [get_full_name $pin] /] 0]
        if {$level in $partitions && [is_sink $pin]} {
            dict lappend middles $level [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        }
    }

    # Earliest arrival at each port's loads in the partition against its budget. A load that the
    # mode holds constant has no arrival, and a port bit that the partition leaves unconnected has no
    # load. Both are listed and counted, not timed.
    set details {}
    set worst {}
    set timed 0
    set held 0
    set open 0
    foreach partition $partitions {
        if {![dict exists $middles $partition]} {
            give_up "no core_clk register in $partition"
        }
        set own [dict get $middles $partition]
        set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        lappend details [format "  budget %s mean core_clk register arrival %s ps over %d pins" $partition [ps $mean] [llength $own]]
        dict for {line entries} $budgets {
            set line_worst {}
            set line_held {}
            set line_open {}
            foreach entry $entries {
                lassign $entry value pattern
                set ports [get_pins -quiet $partition/$pattern]
                if {![llength $ports]} {
                    give_up "$port_sdc line $line: $pattern is no port of $partition"
                }
                foreach port $ports {
                    set name [get_full_name $port]
                    if {[get_property $port direction] ne "input"} {
                        give_up "$port_sdc line $line: $name is no input"
                    }
                    set net [get_nets -quiet $name]
                    if {![llength $net]} {
                        give_up "no net $name inside $partition"
                    }
                    set connected [get_pins -quiet -of_objects $net]
                    if {![llength $connected]} {
                        incr open
                        lappend line_open $name
                        continue
                    }
                    set loads [lmap pin $connected {
                        expr {[get_property $pin direction] eq "input" && [string first $partition/ [get_full_name $pin]] == 0 ? $pin : [continue]}
                    }]
                    if {![llength $loads]} {
                        give_up "$name drives no cell of $partition"
                    }
                    set earliest {}
                    foreach pin $loads {
                        foreach edge {rise fall} {
                            set arrival [get_property $pin arrival_min_$edge]
                            if {[string is double -strict $arrival] && abs($arrival) < 1e29} {
                                lappend earliest [list [expr {$arrival - $mean}] [get_full_name $pin]]
                            } elseif {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                                give_up "no $edge arrival at [get_full_name $pin], which is not held constant"
                            }
                        }
                    }
                    if {![llength $earliest]} {
                        incr held
                        lappend line_held [list $name [get_full_name [lindex $loads 0]] [sta::pin_sim_logic_value [lindex $loads 0]] $value]
                        continue
                    }
                    incr timed
                    lassign [lindex [lsort -real -index 0 $earliest] 0] arrival pin
                    set candidate [list [expr {$arrival - $value}] $arrival $value $name $pin]
                    if {![llength $line_worst] || [lindex $candidate 0] < [lindex $line_worst 0]} {
                        set line_worst $candidate
                    }
                }
            }
            if {[llength $line_worst]} {
                lassign $line_worst margin arrival value name pin
                lappend details [format "  budget %s %s min %s earliest %s margin %s (%s, line %s)" \
                    $partition [string range $name [string length $partition/] end] [ps $value] [ps $arrival] [ps $margin] $pin $line]
                if {![llength $worst] || $margin < [lindex $worst 0]} {
                    set worst $line_worst
                }
            }
            if {[llength $line_held]} {
                lassign [lindex $line_held 0] name pin logic value
                lappend details [format "  budget %s %s min %s held at %s in this mode, %d not timed (%s, line %s)" \
                    $partition [string range $name [string length $partition/] end] [ps $value] $logic [llength $line_held] $pin $line]
            }
            if {[llength $line_open]} {
                lappend details [format "  budget %s %s unconnected in the partition, %d not timed (line %s)" \
                    $partition [string range [lindex $line_open 0] [string length $partition/] end] [llength $line_open] $line]
            }
        }
    }
    if {![llength $worst]} {
        give_up "no port with a budget in $port_sdc has an arrival"
    }
    lassign $worst margin arrival value name pin
    result input_budget/$mode/$corner [expr {$margin >= 0}] \
        "worst margin [ps $margin] ps at $name (min [ps $value], earliest [ps $arrival] ps after its partition's mean core_clk register arrival), $timed ports timed, $held held constant and $open unconnected at [llength $partitions] partitions, budgets of $port_sdc lines [join [dict keys $budgets] {, }]"
    puts [join $details "\n"]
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
