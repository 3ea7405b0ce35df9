# Floorplan and scan targets of a placed or routed level: CHECK_DEF, CHECK_CONFIG, CHECK_LEVEL, and
# CHECK_NETLIST (the synthesized netlist) for the partition's utilization; CHECK_LEFS for the top's
# memories and partition
set platform $::env(FLOW_HOME)/platforms/asap7
set results {}
proc result {item passed detail} {
    global results
    lappend results [list $item $passed]
    puts "[expr {$passed ? {PASS} : {FAIL}}] $item: $detail"
}
proc give_up {message} {
    puts "ERROR $message"
    puts "check_floorplan: could not run"
    exit 1
}

# Targets of the specification's floorplan and scan sections, by level
set targets {
    eqm_port {
        utilization 0.58 utilization_tolerance 0.02 max_aspect 1.10
        pin_sides {east {ilk_tx_clk ilk_tx_rst_n tx_data* tx_hdr* ilk_rx_clk ilk_rx_rst_n xoff_valid xoff_calendar*}}
        supply_layer M6 grid_layer M6 top_layer M6 bottom_layers {M1 M2}
        macros 0 keep_outs 0
        scan_chains 16 chain_flops 1000
        port_domains {ilk_tx_rst_n {} ilk_rx_rst_n {} test_mode {} scan_en {} xoff_* ilk_rx_clk * core_clk}
    }
    eqm_top {
        pin_sides {
            east {ilk_tx_clk? ilk_tx_rst_n? ilk_rx_clk? ilk_rx_rst_n? ilk?_tx_data* ilk?_tx_hdr* ilk?_xoff*}
            north {dn_in* dn_clk dn_rst_n}
            south {dn_out*}
        }
        matching {dn_in dn_out}
        grid_layer M9 top_layer M7 bottom_layers {M1 M2}
        macros 22 partitions 4 partition_gap 12.0
        facing {fakeram7_256x256 channel fakeram7_256x32 east fakeregfile_128x64 west}
        scan_chains 72 own_chains 8 chain_flops 1000 chains_per_partition 16
        port_domains {*_rst_n {} test_mode {} scan_en {} axi_* cfg_clk dn_in* dn_clk ilk?_xoff* {} * core_clk}
        related_clocks {core_clk cfg_clk}
    }
}
if {![dict exists $targets $::env(CHECK_LEVEL)]} {
    give_up "no targets for level $::env(CHECK_LEVEL)"
}
set target [dict get $targets $::env(CHECK_LEVEL)]
proc target {key {default ""}} {
    global target
    expr {[dict exists $target $key] ? [dict get $target $key] : $default}
}

# Flow settings: NAME = VALUE lines of the configuration, with make's $$ for $
set settings {}
set config [open $::env(CHECK_CONFIG)]
set line_number 0
while {[gets $config line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:=|:=|\?=)\s*(.*)$} $line -> name value]} {
        close $config
        give_up "$::env(CHECK_CONFIG):$line_number: unparsed line: $line"
    }
    dict set settings $name [string map {$$ $} $value]
}
close $config
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        give_up "$::env(CHECK_CONFIG) sets no $name"
    }
    return [dict get $settings $name]
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
}
if {![file readable $::env(CHECK_DEF)]} {
    give_up "no layout $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
if {[$block getName] ne $::env(CHECK_LEVEL)} {
    give_up "$::env(CHECK_DEF) holds [$block getName], not $::env(CHECK_LEVEL)"
}
set micron [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    global micron
    return [expr {double($value) / $micron}]
}
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc layer_number {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        give_up "no layer $name"
    }
    return [$layer getRoutingLevel]
}
proc master_size {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        give_up "no view of $name"
    }
    list [um [$master getWidth]] [um [$master getHeight]]
}
set rows [$block getRows]
if {![llength $rows]} {
    give_up "the layout has no rows"
}
lassign {1e12 1e12 -1e12 -1e12} core_x0 core_y0 core_x1 core_y1
foreach row $rows {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [um [$box xMin]])}]
    set core_y0 [expr {min($core_y0, [um [$box yMin]])}]
    set core_x1 [expr {max($core_x1, [um [$box xMax]])}]
    set core_y1 [expr {max($core_y1, [um [$box yMax]])}]
}
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]

if {[target utilization] ne ""} {
    # Utilization = (synthesized cell area + scan swap growth + lockup latches) / core area
    set netlist [open $::env(CHECK_NETLIST)]
    set text [read $netlist]
    close $netlist
    set synth_area 0.0
    set synth_cells 0
    foreach {-> name} [regexp -all -inline -line {^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $text] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            give_up "netlist cell $name has no LEF view"
        }
        set synth_area [expr {$synth_area + [master_area $master]}]
        incr synth_cells
    }
    if {$synth_cells == 0} {
        give_up "no cells read from $::env(CHECK_NETLIST)"
    }
    set scan_growth 0.0
    set lockup_area 0.0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
            set plain [$db findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
            set scan_growth [expr {$scan_growth + [master_area [$inst getMaster]] - [master_area $plain]}]
        } elseif {[string match DLL* $name]} {
            set lockup_area [expr {$lockup_area + [master_area [$inst getMaster]]}]
        }
    }
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    set utilization [expr {($synth_area + $scan_growth + $lockup_area) / $core_area}]
    result utilization [expr {abs($utilization - [target utilization]) <= [target utilization_tolerance]}] \
        [format "(%.1f + %.1f + %.1f) um2 / (%.3f x %.3f um) = %.1f%%, target %.0f +- %.0f points" \
            $synth_area $scan_growth $lockup_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
            [expr {100 * $utilization}] [expr {100 * [target utilization]}] \
            [expr {100 * [target utilization_tolerance]}]]
}

if {[target max_aspect] ne ""} {
    # Outline near square, and the settings' die and core are the layout's
    set aspect [expr {max($width, $height) / min($width, $height)}]
    result outline [expr {$aspect <= [target max_aspect]}] \
        [format "die %.3f x %.3f um, aspect %.3f, at most %.2f" $width $height $aspect [target max_aspect]]
    set die_setting [lmap value [setting DIE_AREA] {format %.3f $value}]
    set die_layout [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [um $value]}]
    set core_layout [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {format %.3f $value}]
    set core_setting [lmap value [setting CORE_AREA] {format %.3f $value}]
    set core_fits [expr {[lindex $core_setting 0] <= $core_x0 && [lindex $core_setting 1] <= $core_y0 &&
        [lindex $core_setting 2] >= $core_x1 && [lindex $core_setting 3] >= $core_y1}]
    result floorplan_setting [expr {$die_setting eq $die_layout && $core_fits}] \
        "DIE_AREA $die_setting, layout $die_layout; CORE_AREA $core_setting, rows span $core_layout"
} else {
    # The top's die follows from the partition's outline: four rows of a partition height and the gap
    # between partitions, and the columns from west to east, rounded to the track grids
    lassign [master_size eqm_port] port_width port_height
    lassign [master_size fakeram7_256x256] bank_width
    lassign [master_size fakeram7_256x32] link_width
    set rule_width [expr {[setting EQM_WEST_STRIP] + 2 * $bank_width + [setting EQM_BANK_CHANNEL] + [setting EQM_SPINE] +
        $link_width + [setting EQM_LINK_CHANNEL] + $port_width + [setting EQM_EAST_STRIP] + [setting EQM_CORE_MARGIN]}]
    set rule_width [expr {ceil($rule_width / 0.432 - 1e-6) * 0.432}]
    set rule_height [expr {ceil(4 * ($port_height + [setting EQM_PORT_GAP]) / 2.16 - 1e-6) * 2.16}]
    result outline [expr {abs($rule_width - $width) < 0.001 && abs($rule_height - $height) < 0.001}] \
        [format "die %.3f x %.3f um, the partition's outline %.3f x %.3f um gives %.3f x %.3f um" \
            $width $height $port_width $port_height $rule_width $rule_height]
}

# Pin sides: each port on the edge that its pattern names, every other signal port west
proc side_of {name} {
    foreach {side patterns} [target pin_sides] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return west
}
set misplaced {}
set counts {west 0 east 0 north 0 south 0}
set signal_top 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set side [side_of $name]
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set signal_top [expr {max($signal_top, [[$box getTechLayer] getRoutingLevel])}]
            switch $side {
                east {set on_side [expr {[$box xMax] == [$die xMax]}]}
                west {set on_side [expr {[$box xMin] == [$die xMin]}]}
                north {set on_side [expr {[$box yMax] == [$die yMax]}]}
                south {set on_side [expr {[$box yMin] == [$die yMin]}]}
            }
            if {!$on_side} {
                lappend misplaced $name
            }
        }
    }
    dict incr counts $side
}
result pin_sides [expr {![llength $misplaced]}] \
    "[join [lmap {side count} $counts {expr {$count ? "$count $side" : [continue]}}] {, }][expr {[llength $misplaced] ? ", off their edge: [lrange $misplaced 0 9]" : ""}]"

# Buses whose bit i must face each other across the die, at the same x and on the same layer
if {[target matching] ne ""} {
    lassign [target matching] first second
    proc pin_place {name} {
        global block
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            return ""
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]
    }
    set bits 0
    set apart {}
    while {[set place [pin_place "$first\[$bits\]"]] ne ""} {
        if {$place ne [pin_place "$second\[$bits\]"]} {
            lappend apart $bits
        }
        incr bits
    }
    result pin_order [expr {$bits > 0 && ![llength $apart]}] \
        "$bits bits of $first and $second at the same x and layer[expr {[llength $apart] ? ", not bits [lrange $apart 0 9]" : ""}]"
}

# Supply pins on the supply layer only, where the level has them
set supply_layer [target supply_layer]
if {$supply_layer ne ""} {
    set supply_faults {}
    set supply_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set boxes 0
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr boxes
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    lappend supply_faults "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
        if {$boxes == 0} {
            lappend supply_faults "[$bterm getName] has no pin shape"
        }
        incr supply_pins $boxes
    }
    if {$supply_pins == 0} {
        lappend supply_faults "no supply pin"
    }
    result supply_pins [expr {![llength $supply_faults]}] \
        "$supply_pins shapes on $supply_layer[expr {[llength $supply_faults] ? ", [lrange $supply_faults 0 9]" : ""}]"
}

# Routing layers: the settings, the grid, the pins and any signal wiring within the level's own
set top [target top_layer]
set top_level [layer_number $top]
set grid_level [layer_number [target grid_layer]]
set bottom_ok [expr {[setting MIN_ROUTING_LAYER] in [target bottom_layers]}]
set grid_top 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            set grid_top [expr {max($grid_top, [$layer getRoutingLevel])}]
        }
    }
}

# Signal wiring of a routed level: the layers of every wire segment and via
set wired 0
set wire_levels {}
set ends [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_TECH_VIA || $step == $odb::dbWireDecoder_VIA} {
            set via [expr {$step == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            dict incr wire_levels [[$via getTopLayer] getRoutingLevel]
            dict incr wire_levels [[$via getBottomLayer] getRoutingLevel]
        } elseif {$step in $ends} {
            dict incr wire_levels [[$decoder getLayer] getRoutingLevel]
        }
    }
}
set wire_levels [lsort -integer [dict keys $wire_levels]]
set wires_ok [expr {!$wired || ([lindex $wire_levels 0] >= 1 && [lindex $wire_levels end] <= $top_level)}]
result routing_layers [expr {[setting MAX_ROUTING_LAYER] eq $top && $bottom_ok && $grid_top <= $grid_level &&
    $signal_top <= $top_level && $wires_ok}] \
    "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], grid up to M$grid_top (at most [target grid_layer]), pins up to M$signal_top, [expr {$wired ? "$wired routed nets on [join [lmap level $wire_levels {format M%d $level}] {, }]" : "no signal wiring"}]; allowed [target bottom_layers] to $top"

# Macros, and the keep-outs: the partition has none, and at the top each macro has its own halo
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macros [expr {[llength $macros] == [target macros]}] "[llength $macros] macros, expected [target macros]"
if {[target keep_outs] ne ""} {
    set keep_outs [expr {[llength [$block getBlockages]] + [llength [$block getObstructions]]}]
    result keep_outs [expr {$keep_outs == [target keep_outs]}] \
        "$keep_outs placement and routing blockages, expected [target keep_outs]"
} elseif {$wired && ![llength [$block getBlockages]]} {
    # The halos are soft placement blockages, which the routed layout no longer carries
    puts "NONE keep_outs: the routed layout keeps no placement blockages, so the halos are judged on the placed layout only"
} else {
    set bare {}
    foreach inst $macros {
        set halo 0
        foreach blockage [$block getBlockages] {
            if {[$blockage getInstance] eq $inst} {
                set halo 1
            }
        }
        if {!$halo} {
            lappend bare [$inst getName]
        }
    }
    result keep_outs [expr {[llength $macros] && ![llength $bare]}] \
        "[expr {[llength $macros] - [llength $bare]}] of [llength $macros] macros have a placement keep-out[expr {[llength $bare] ? ", none around [lrange $bare 0 4]" : ""}]"
}

if {[target partitions] ne ""} {
    # Partitions one strip of port buffers in from the core's east edge, the channels between them
    # within the gap. The macro script puts a partition's origin on the 0.192 um step of its pins, so
    # its east edge may stand up to one step west of the strip.
    set partitions [lsort -real -index 0 [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "eqm_port" ? [list [um [[$inst getBBox] yMin]] $inst] : [continue]}}]]
    set core_east [expr {$width - [setting EQM_CORE_MARGIN] - [setting EQM_EAST_STRIP]}]
    set off_edge {}
    foreach entry $partitions {
        set inst [lindex $entry 1]
        set short [expr {$core_east - [um [[$inst getBBox] xMax]]}]
        if {$short < -0.001 || $short > 0.192 - 0.001} {
            lappend off_edge "[$inst getName] ends at [format %.3f [um [[$inst getBBox] xMax]]]"
        }
    }
    result partitions_east [expr {[llength $partitions] == [target partitions] && ![llength $off_edge]}] \
        "[llength $partitions] partitions of [target partitions], east strip from [format %.3f $core_east] um[expr {[llength $off_edge] ? ", [join $off_edge {, }]" : ""}]"
    set gaps {}
    foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
        lappend gaps [expr {[um [[[lindex $upper 1] getBBox] yMin]] - [um [[[lindex $lower 1] getBBox] yMax]]}]
    }
    set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
    set overlap [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] < 0 : 0}]
    result channels [expr {[llength $gaps] == [target partitions] - 1 && $widest <= [target partition_gap] && !$overlap}] \
        "channels between partitions [join [lmap gap $gaps {format %.3f $gap}] {, }] um, at most [target partition_gap]"
}

if {[target facing] ne ""} {
    # Each memory's pins face their logic: the data banks the bank channel between the two data
    # columns, the link banks the partitions to the east, the tail and length memories the west strip
    proc pin_side {inst} {
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
        set box [$inst getBBox]
        expr {$count && $sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}
    }
    set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? $inst : [continue]}}]
    set west_column [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
    set west_edge [tcl::mathfunc::max {*}[lmap inst $banks {expr {[[$inst getBBox] xMin] == $west_column ? [[$inst getBBox] xMax] : [continue]}}]]
    set east_edge [tcl::mathfunc::min {*}[lmap inst $banks {expr {[[$inst getBBox] xMin] > $west_column ? [[$inst getBBox] xMin] : [continue]}}]]
    set channel [expr {($west_edge + $east_edge) / 2.0}]
    set wrong {}
    set checked 0
    set orientations {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {![dict exists [target facing] $master]} {
            continue
        }
        set wanted [dict get [target facing] $master]
        if {$wanted eq "channel"} {
            set box [$inst getBBox]
            set wanted [expr {([$box xMin] + [$box xMax]) / 2.0 < $channel ? "east" : "west"}]
        }
        incr checked
        dict lappend orientations "$master [$inst getOrient]" [$inst getName]
        if {[pin_side $inst] ne $wanted} {
            lappend wrong "[$inst getName] ([$inst getOrient]) faces [pin_side $inst]"
        }
    }
    result macro_orientation [expr {$checked == [target macros] - [target partitions] && ![llength $wrong]}] \
        "$checked memories, [join [lmap {key names} $orientations {format "%d %s" [llength $names] $key}] {, }][expr {[llength $wrong] ? "; wrong way: [lrange $wrong 0 4]" : ""}]"

    # Partitions keep their link pins on their east edge, towards the die edge
    set turned {}
    foreach entry $partitions {
        set inst [lindex $entry 1]
        set link [[$inst findITerm "tx_hdr\[0\]"] getBBox]
        set core [[$inst findITerm core_clk] getBBox]
        if {[$link xMin] <= [$core xMin]} {
            lappend turned "[$inst getName] ([$inst getOrient])"
        }
    }
    result partition_orientation [expr {![llength $turned]}] \
        "link pins east of the core interface in every partition[expr {[llength $turned] ? ", not in [join $turned {, }]" : ""}]"
}

# Clock domain of a cell pin: the input port behind it, through buffers, inverters and clock gates
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return {}
}
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "inst"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Flops and their domains
set flops {}
set reset_flops {}
set domain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
        dict set domain $inst [clock_port [$inst findITerm CLK]]
    } elseif {[string match DFFASRHQN* $master]} {
        lappend reset_flops $inst
    }
}

# Synchronizer first stages: flops whose data cone, within four logic cells, holds exactly one flop
# or data port of another domain and at most two sources of its own (a synchronous reset, which may
# be the AND of two of its own registers). Wider or deeper cones are data paths behind a
# synchronized control, such as the FIFO's read registers.
# The raw resets and the test controls belong to no domain and are not counted.
proc fanin_flops {iterm} {
    set flops {}
    set pending [list [list [$iterm getNet] 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending head]
        lassign $head net depth
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            lappend flops "port $driver"
            continue
        }
        if {$kind ne "inst"} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDFH|DFF|DLL)} $master] || [[$driver getMaster] isBlock]} {
            lappend flops $driver
            continue
        }
        if {[regexp {^TIE} $master]} {
            continue
        }
        set step [expr {[regexp {^(BUF|INV|HB|CKINV)} $master] ? 0 : 1}]
        if {$depth + $step > 4} {
            return deep
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend pending [list [$input getNet] [expr {$depth + $step}]]
            }
        }
    }
    return [lsort -unique $flops]
}
proc domain_of {inst} {
    global domain target
    if {[lindex $inst 0] eq "port"} {
        foreach {pattern clock} [dict get $target port_domains] {
            if {[string match $pattern [lindex $inst 1]]} {
                return $clock
            }
        }
    }
    if {![dict exists $domain $inst]} {
        set clock_pin [$inst findITerm CLK]
        foreach name {clk core_clk} {
            if {$clock_pin eq "NULL"} {
                set clock_pin [$inst findITerm $name]
            }
        }
        dict set domain $inst [expr {$clock_pin eq "NULL" ? "" : [clock_port $clock_pin]}]
    }
    return [dict get $domain $inst]
}

# Clocks from one source, such as core_clk and its half-rate cfg_clk, count as one domain here
proc same_domain {first second} {
    set related [target related_clocks]
    expr {$first eq $second || ($first in $related && $second in $related)}
}
set first_stages {}
foreach inst $flops {
    set sources [fanin_flops [$inst findITerm D]]
    if {$sources eq "deep"} {
        continue
    }
    set sources [lmap source $sources {expr {[domain_of $source] ne "" ? $source : [continue]}}]
    if {[llength $sources] > 4} {
        continue
    }
    set own [dict get $domain $inst]
    set foreign [lmap source $sources {expr {[same_domain [domain_of $source] $own] ? [continue] : $source}}]
    if {[llength $foreign] == 1} {
        dict set first_stages $inst 1
    }
}
# A level without SCAN_SYNC_FIRST must have no such flop in its chains
set named [dict exists $settings SCAN_SYNC_FIRST]
set patterns [expr {$named ? [setting SCAN_SYNC_FIRST] : {}}]
set by_pattern {}
foreach inst $flops {
    foreach pattern $patterns {
        if {[string match $pattern [plain_name $inst]]} {
            dict set by_pattern $inst 1
        }
    }
}
set missed [lmap inst [dict keys $first_stages] {expr {[dict exists $by_pattern $inst] ? [continue] : [plain_name $inst]}}]
set extra [lmap inst [dict keys $by_pattern] {expr {[dict exists $first_stages $inst] ? [continue] : [plain_name $inst]}}]
result sync_first_setting [expr {([dict size $first_stages] > 0) == $named && ![llength $missed] && ![llength $extra]}] \
    "[dict size $first_stages] first stages found by structure, [dict size $by_pattern] named by SCAN_SYNC_FIRST[expr {[llength $missed] ? ", not named: [lrange $missed 0 4]" : ""}][expr {[llength $extra] ? ", not first stages: [lrange $extra 0 4]" : ""}]"

# Scan chains, traced from each scan_in port through SI pins and lockup latches to its scan_out port.
# Repair may put buffers, delay cells and pairs of inverters on a chain, which are followed.
proc scan_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
            lappend found [list inst $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block [list $inst $pin]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    if {[llength $found]} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend found {*}[scan_next [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set chain_groups {}
foreach entry [setting SCAN_CHAINS] {
    lassign [split $entry :] clocks range
    lassign [split $range -] first last
    for {set chain $first} {$chain <= [expr {$last eq "" ? $first : $last}]} {incr chain} {
        dict set chain_groups $chain [split $clocks ,]
    }
}
set chain_faults {}
set domain_faults {}
set lockup_faults {}
set end_faults {}
set longest 0
set stitched {}
set chain_nets {}
set lockups 0
set passed 0
foreach port $chain_ports {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    if {[target own_chains] ne "" && $chain >= [target own_chains]} {
        # The top's ports of partition n's chain k reach its scan_in[k] and leave its scan_out[k]
        set offset [expr {$chain - [target own_chains]}]
        set partition u_port[expr {$offset / [target chains_per_partition]}]
        set pin [expr {$offset % [target chains_per_partition]}]
        set next [scan_next $net]
        lassign [lindex $next 0] kind item
        if {[llength $next] != 1 || $kind ne "block" || [[lindex $item 0] getName] ne $partition ||
            [lindex $item 1] ne "scan_in\[$pin\]"} {
            lappend chain_faults "chain $chain does not reach $partition/scan_in\[$pin\]"
            continue
        }
        set output [[lindex $item 0] findITerm "scan_out\[$pin\]"]
        set next [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [scan_next [$output getNet]]}]
        if {[llength $next] != 1 || [lindex $next 0] ne [list port "scan_out\[$chain\]"]} {
            lappend chain_faults "$partition/scan_out\[$pin\] does not reach scan_out\[$chain\]"
            continue
        }
        incr passed
        continue
    }
    set members {}
    set sequence {}
    set ended ""
    set latch_pending 0
    while {$net ne "NULL" && $ended eq ""} {
        dict set chain_nets $net 1
        set next [scan_next $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain breaks or forks after [llength $members] flops"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set ended $item
            break
        }
        if {$kind eq "block"} {
            lappend chain_faults "chain $chain enters [[lindex $item 0] getName]/[lindex $item 1]"
            break
        }
        if {[string match DLL* [[$item getMaster] getName]]} {
            incr lockups
            set latch_pending 1
            set net [[$item findITerm Q] getNet]
            continue
        }
        if {[dict exists $stitched $item]} {
            lappend chain_faults "chain $chain meets [plain_name $item] a second time"
            break
        }
        dict set stitched $item $chain
        set clock [dict get $domain $item]
        if {[llength $sequence] && [lindex $sequence end] ne $clock} {
            if {!$latch_pending} {
                lappend lockup_faults "chain $chain changes from [lindex $sequence end] to $clock without a lockup latch"
            }
            lappend sequence $clock
        } elseif {![llength $sequence]} {
            lappend sequence $clock
        } elseif {$latch_pending} {
            lappend lockup_faults "chain $chain has a lockup latch inside $clock"
        }
        set latch_pending 0
        lappend members $item
        set net [[$item findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [expr {$ended eq "" ? "no port" : $ended}]"
    }
    set longest [expr {max($longest, [llength $members])}]
    if {[llength $members] > [dict get $target chain_flops]} {
        lappend chain_faults "chain $chain holds [llength $members] flops"
    }
    set expected [expr {[dict exists $chain_groups $chain] ? [dict get $chain_groups $chain] : "none"}]
    if {$sequence ne $expected} {
        lappend domain_faults "chain $chain runs through {$sequence}, SCAN_CHAINS gives {$expected}"
    }
    if {[llength $members] && [dict exists $first_stages [lindex $members end]]} {
        lappend end_faults "chain $chain ends on [plain_name [lindex $members end]]"
    }
}
set unstitched [expr {[llength $flops] - [dict size $stitched]}]
result scan_chains [expr {[llength $chain_ports] == [dict get $target scan_chains] && ![llength $chain_faults] && $unstitched == 0}] \
    "[llength $chain_ports] chains of [dict get $target scan_chains][expr {$passed ? ", $passed through the partitions" : ""}], [dict size $stitched] of [llength $flops] scan flops stitched[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 4]" : ""}]"
result scan_length [expr {$longest <= [dict get $target chain_flops] && $longest > 0}] \
    "longest chain $longest flops, at most [dict get $target chain_flops]"
result scan_length_setting [expr {[setting SCAN_MAX_LENGTH] <= [dict get $target chain_flops]}] \
    "SCAN_MAX_LENGTH [setting SCAN_MAX_LENGTH], at most [dict get $target chain_flops]"
result scan_domains [expr {![llength $domain_faults]}] \
    "chains follow SCAN_CHAINS [setting SCAN_CHAINS][expr {[llength $domain_faults] ? ", [lrange $domain_faults 0 4]" : ""}]"
result scan_lockups [expr {![llength $lockup_faults]}] \
    "$lockups lockup latches, one at each change of domain[expr {[llength $lockup_faults] ? ", [lrange $lockup_faults 0 4]" : ""}]"
result scan_ends [expr {![llength $end_faults]}] \
    "no chain ends on a synchronizer's first stage[expr {[llength $end_faults] ? ", [lrange $end_faults 0 4]" : ""}]"

# The reset synchronizers' flops stay out of the chains: no chain net reaches or leaves them
set chained_resets 0
foreach inst $reset_flops {
    foreach pin {D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [dict exists $chain_nets $net]} {
            incr chained_resets
        }
    }
}
result reset_flops [expr {[llength $reset_flops] > 0 && $chained_resets == 0}] \
    "[llength $reset_flops] DFFASRHQNx1 flops, $chained_resets of them in a chain"

set failed [llength [lsearch -all -index 1 $results 0]]
puts "check_floorplan: [llength $results] items, $failed failed"
if {$failed} {
    exit 1
}
