# Hold cells of one laid-out level and the hold checks that they serve, one mode and corner a session
# HOLD_LEVEL, HOLD_MODE, HOLD_CORNER, HOLD_DEF, HOLD_SPEF, HOLD_TSV, and HOLD_VIEWS (the partition's
# views) for the top; HOLD_CONSTRAINTS, a folder of the constraints other than constraints/, and
# HOLD_OPEN_GATES=1 for the diagnostic shift session described below
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set constraints [expr {[info exists ::env(HOLD_CONSTRAINTS)] ? $::env(HOLD_CONSTRAINTS) : "constraints"}]
set sdc $constraints/$level.$mode.sdc
set started [clock seconds]

proc give_up {message} {
    puts "FAIL hold_classes: $message"
    exit 1
}
if {$level ni {eqm_port eqm_top} || $mode ni {func shift} || $corner ni {SS TT FF}} {
    give_up "no session for level $level, mode $mode, corner $corner"
}
set inputs [list $::env(HOLD_DEF) $::env(HOLD_SPEF) $sdc]
if {$level eq "eqm_top"} {
    lappend inputs $::env(HOLD_VIEWS)/eqm_port.lef $::env(HOLD_VIEWS)/eqm_port_$corner.lib
}
foreach file $inputs {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}

# Libraries of the corner, and at the top the memories and the partition's view of the corner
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
set memories {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
if {$level eq "eqm_top"} {
    foreach memory $memories {
        read_liberty $lib_dir/$memory.lib
    }
    read_liberty $::env(HOLD_VIEWS)/eqm_port_$corner.lib
}

# Layout, wires and constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "eqm_top"} {
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
    }
    read_lef $::env(HOLD_VIEWS)/eqm_port.lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    give_up "$::env(HOLD_DEF) holds [$block getName], not $level"
}
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
read_sdc $sdc
set gates_open [expr {$mode eq "shift" && [info exists ::env(HOLD_OPEN_GATES)] && [string is true -strict $::env(HOLD_OPEN_GATES)]}]

# Clock gates in shift
# Under the shift constraints the timer disables the clock gates' CLK to GCLK rising arc, because
# their SE pin is constant at 1, so no flop behind a clock gate gets a clock and its SI check goes
# untimed. The diagnostic session moves the constant from the scan_en port to the scan flops' own SE
# pins, which leaves the gates open and keeps D untimed as the constraints have it.
if {$gates_open} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}
set_propagated_clock [all_clocks]
set loaded [clock seconds]

# Loaded nets without parasitics, which the table's header reports
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "unparsed parasitic annotation report: $annotation"
}

# Names as the timer prints them, without the layout's escapes
proc plain {name} {
    string map {\\ {}} $name
}
proc iterm_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_hold {inst} {
    set cell [[$inst getMaster] getName]
    expr {[string match HB* $cell] ||
        ([string match BUF* $cell] && [string match -nocase *hold* [lindex [split [$inst getName] /] end]])}
}

# Driver of a net: {iterm ITERM}, {port BTERM} or {}
proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {}
}

# A timer value in ps, or "" where the pin has none. Unconstrained pins give infinities, and their
# difference would raise a domain error.
proc finite {value} {
    if {![string is double -strict $value] || abs($value) >= 1e20} {
        return ""
    }
    return $value
}
proc early_arrival {pin} {
    set rise [finite [get_property $pin arrival_min_rise]]
    set fall [finite [get_property $pin arrival_min_fall]]
    if {$rise eq ""} {
        return $fall
    }
    if {$fall eq ""} {
        return $rise
    }
    expr {min($rise, $fall)}
}
proc ps {value} {
    if {$value eq ""} {
        return -
    }
    format %.2f $value
}

# Delay that a hold cell adds, A to Y on the early arrivals
proc cell_delay {inst} {
    set input_pin [sta_pin [$inst findITerm A]]
    set output_pin [sta_pin [$inst findITerm Y]]
    set input [early_arrival $input_pin]
    set output [early_arrival $output_pin]
    if {$input ne "" && $output ne ""} {
        return [expr {$output - $input}]
    }

    # A path from an input delay on a reference pin has arrivals in its points only
    set paths [find_timing_paths -through $output_pin -path_delay min]
    if {![llength $paths]} {
        return ""
    }
    set times {}
    foreach point [get_property [lindex $paths 0] points] {
        dict set times [get_full_name [get_property $point pin]] [finite [get_property $point arrival]]
    }
    set input [expr {[dict exists $times [get_full_name $input_pin]] ? [dict get $times [get_full_name $input_pin]] : ""}]
    set output [expr {[dict exists $times [get_full_name $output_pin]] ? [dict get $times [get_full_name $output_pin]] : ""}]
    if {$input eq "" || $output eq ""} {
        return ""
    }
    expr {$output - $input}
}

# Clock names, late and early arrival, leaf and clock gate of a clock pin. The gate is the clock
# gating cell above the leaf, or the clock port where the pin hangs on the ungated tree.
proc clock_names {pin} {
    set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    expr {[llength $names] ? [join $names ,] : "-"}
}
proc clock_leaf {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return -
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver]} {
        return [get_full_name [get_cells -of_objects [lindex $driver 0]]]
    }
    set port [get_ports -quiet -of_objects $net]
    expr {[llength $port] ? [get_full_name [lindex $port 0]] : "-"}
}
proc clock_gate {pin} {
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign $driver type object
        if {$type eq "port"} {
            return [$object getName]
        }
        if {$type eq ""} {
            return -
        }
        set inst [$object getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [plain [$inst getName]]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [plain [$inst getName]]
        }
        set driver [net_driver [$input getNet]]
    }
    return -
}
proc capture_fields {pin} {
    list [clock_names $pin] [ps [finite [get_property $pin arrival_max_rise]]] [clock_leaf $pin] [clock_gate $pin]
}
proc launch_fields {pin} {
    list [ps [finite [get_property $pin arrival_min_rise]]] [clock_leaf $pin] [clock_gate $pin]
}

# Kind of a load of the hold cells: si, data, async, latch, clock, macro, partition, port or gate
proc load_kind {load} {
    lassign $load type object
    if {$type eq "port"} {
        return port
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match fake* [$master getName]] ? "macro" : "partition"}]
    }
    if {[$master findMTerm CLK] eq "NULL"} {
        return gate
    }
    if {$pin eq "CLK"} {
        return clock
    }
    if {$pin eq "SI"} {
        return si
    }
    if {$pin in {RESETN SETN}} {
        return async
    }
    if {[regexp {^D[HL]L} [$master getName]]} {
        return latch
    }
    return data
}

# Startpoint of a scan hop, found from the chain: the flop or latch that launches it, or the scan
# input port, through any buffers and inverters that the repair left before the hold cells
proc scan_source {driver} {
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign $driver type object
        if {$type eq ""} {
            return {}
        }
        if {$type eq "port"} {
            return [list port [$object getName] port]
        }
        set inst [$object getInst]
        set master [$inst getMaster]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && ![$master isBlock]} {
            return [list register [iterm_name $clock] [$master getName] [sta_pin $clock]]
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$inst findITerm A] eq "NULL"} {
            return [list logic [iterm_name $object] [$master getName]]
        }
        set driver [net_driver [[$inst findITerm A] getNet]]
    }
    return {}
}

# Startpoint fields of a timing path. Every property of the path is read before any pin's, since
# a pin query can let the timer drop the paths that it found.
proc path_fields {path} {
    set start [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set capture_pin [get_property $path endpoint_clock_pin]
    set name [get_full_name $start]
    set clock [expr {[llength $start_clock] ? [get_name $start_clock] : "-"}]
    if {[llength $capture_pin]} {
        set capture [capture_fields $capture_pin]
    } else {
        set capture [list [expr {[llength $end_clock] ? [get_name $end_clock] : "-"}] - - -]
    }
    if {[string first / $name] < 0} {
        return [concat $capture [list $name port $clock - - -]]
    }
    set cell [get_property [get_cells -of_objects $start] ref_name]
    set launch [launch_pin $start $clock]
    if {$launch ne ""} {
        return [concat $capture [list $name $cell $clock] [launch_fields $launch]]
    }
    concat $capture [list $name $cell $clock - - -]
}

# Clock pin that launches from a startpoint: the pin itself, or the clock pin of the startpoint's
# register or macro on the launching clock, since the timer starts a path at the output pin
proc launch_pin {start clock} {
    if {[get_property $start is_register_clock]} {
        return $start
    }
    set pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    foreach pin $pins {
        if {$clock in [split [clock_names $pin] ,]} {
            return $pin
        }
    }
    expr {[llength $pins] ? [lindex $pins 0] : ""}
}

proc slack_text {pin} {
    set slack [finite [get_property $pin slack_min]]
    expr {$slack eq "" ? "untimed" : [format %.2f $slack]}
}

# Served endpoint of one load of a hold tree, with its slack, clocks and startpoint. A gate's load
# is followed to the endpoints that it fans out to, and the one with the worst hold slack stands for
# it, since the worst slack through the gate's pin is the one that the hold cells pad.
proc endpoint_record {load root} {
    global path_queries
    set kind [load_kind $load]
    lassign $load type object
    set pin [expr {$type eq "port" ? [get_ports [$object getName]] : [sta_pin $object]}]
    set load_name [expr {$type eq "port" ? [$object getName] : [iterm_name $object]}]
    set slack [slack_text $pin]
    if {$kind eq "si"} {
        set inst [$object getInst]
        set capture [capture_fields [sta_pin [$inst findITerm CLK]]]
        set source [scan_source $root]
        if {![llength $source]} {
            set start {- - - - - -}
        } elseif {[lindex $source 0] eq "register"} {
            lassign $source what name cell clock_pin
            set start [concat [list $name $cell [clock_names $clock_pin]] [launch_fields $clock_pin]]
        } else {
            set start [list [lindex $source 1] [lindex $source 2] - - - -]
        }
        return [concat [list $load_name $load_name [[$inst getMaster] getName] si $slack] $capture $start]
    }

    set endpoint $pin
    set endpoint_kind $kind
    set through {}
    if {$kind eq "gate"} {
        set worst ""
        foreach candidate [get_fanout -from $pin -endpoints_only] {
            set value [finite [get_property $candidate slack_min]]
            if {$worst eq "" || ($value ne "" && ($worst_value eq "" || $value < $worst_value))} {
                set worst $candidate
                set worst_value $value
            }
        }
        if {$worst eq ""} {
            return [concat [list $load_name - - gate $slack] [lrepeat 10 -]]
        }
        set endpoint $worst
        set through [list -through $pin]
        set endpoint_name [get_full_name $endpoint]
        if {[string first / $endpoint_name] < 0} {
            set endpoint_kind gate>port
        } else {
            set endpoint_kind gate>[load_kind [list iterm [sta::sta_to_db_pin $endpoint]]]
        }
    }
    set endpoint_name [get_full_name $endpoint]
    set endpoint_cell [expr {[string first / $endpoint_name] < 0 ? "port" :
        [get_property [get_cells -of_objects $endpoint] ref_name]}]
    set fields [list $load_name $endpoint_name $endpoint_cell $endpoint_kind $slack]
    if {$slack eq "untimed"} {
        return [concat $fields [lrepeat 10 -]]
    }
    incr path_queries
    set paths [find_timing_paths {*}$through -to $endpoint -path_delay min -sort_by_slack]
    if {![llength $paths]} {
        return [concat $fields [lrepeat 10 -]]
    }
    concat $fields [path_fields [lindex $paths 0]]
}

# Hold cells, and the trees that they form below their first driver that is not a hold cell
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set holds {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
        set in_tree([$inst getName]) 0
    }
}
if {![llength $holds]} {
    give_up "no hold cells in $::env(HOLD_DEF)"
}

# Each tree is walked from its top. A hold cell keeps the loads below it, each load the delay of
# the hold cells between the tree's root driver and itself, and their count.
proc walk {inst added count root} {
    global reach loads load_index delays in_tree roots
    set name [$inst getName]
    set in_tree($name) 1
    set roots($name) $root
    set delay [cell_delay $inst]
    set delays($name) $delay
    set sum [expr {$added eq "" || $delay eq "" ? "" : $added + $delay}]
    incr count
    set reach($name) {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set child [$iterm getInst]
        if {[is_hold $child]} {
            walk $child $sum $count $root
            lappend reach($name) {*}$reach([$child getName])
        } else {
            lappend loads [list [list iterm $iterm] $sum $count $root]
            lappend reach($name) $load_index
            incr load_index
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list [list port $bterm] $sum $count $root]
            lappend reach($name) $load_index
            incr load_index
        }
    }
}
set loads {}
set load_index 0
foreach inst $holds {
    set root [net_driver [[$inst findITerm A] getNet]]
    if {[lindex $root 0] eq "iterm" && [is_hold [[lindex $root 1] getInst]]} {
        continue
    }
    walk $inst 0.0 0 $root
}
foreach inst $holds {
    if {!$in_tree([$inst getName])} {
        give_up "hold cell [$inst getName] is in no tree below a driver (a loop of hold cells)"
    }
}

# Endpoint records, one a load
set path_queries 0
set records {}
foreach load $loads {
    lassign $load object added count root
    lappend records [concat [endpoint_record $object $root] [list [ps $added] $count]]
}
set timed [clock seconds]

# One line a hold cell, its served endpoints at the end, 17 fields each
set out [open $::env(HOLD_TSV).new w]
puts $out "# hold_classes $level $mode $corner"
puts $out "# layout $::env(HOLD_DEF)"
puts $out "# parasitics $::env(HOLD_SPEF), $unannotated unannotated and $partial partially annotated drivers"
puts $out "# constraints $sdc[expr {$gates_open ? ", with scan_en's constant moved to the scan flops' SE pins" : ""}]"
puts $out "# columns: instance cell area_um2 delay_ps root_pin root_cell position endpoints, then for each\
    endpoint: load endpoint endpoint_cell kind slack_ps capture_clock capture_late_ps capture_leaf capture_gate\
    startpoint startpoint_cell launch_clock launch_early_ps launch_leaf launch_gate added_ps hold_cells"
foreach inst $holds {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    lassign $roots($name) type object
    if {$type eq "port"} {
        set root_fields [list [$object getName] port]
    } elseif {$type eq "iterm"} {
        set root_fields [list [iterm_name $object] [[[$object getInst] getMaster] getName]]
    } else {
        set root_fields {- -}
    }
    set position 0
    set upstream [net_driver [[$inst findITerm A] getNet]]
    while {[lindex $upstream 0] eq "iterm" && [is_hold [[lindex $upstream 1] getInst]]} {
        incr position
        set upstream [net_driver [[[[lindex $upstream 1] getInst] findITerm A] getNet]]
    }
    set line [list [plain $name] [$master getName] [format %.6f $area] [ps $delays($name)] {*}$root_fields \
        [expr {$position + 1}] [llength $reach($name)]]
    foreach index $reach($name) {
        lappend line {*}[lindex $records $index]
    }
    puts $out [join $line \t]
}
puts $out "# done [llength $holds] cells"
close $out
file rename -force $::env(HOLD_TSV).new $::env(HOLD_TSV)
puts "hold_classes: $level $mode $corner, [llength $holds] hold cells, [llength $loads] loads,\
    $path_queries path searches, read in [expr {$loaded - $started}] s, timed in [expr {$timed - $loaded}] s"
