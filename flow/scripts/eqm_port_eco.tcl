# Timing repair of the routed partition in one mode, run in the flow's variant eco
# ECO_MODE (func or shift), ECO_REPAIR (setup, hold, both, report or pad), ECO_SDC, ECO_INPUT and
# ECO_OUTPUT (databases under RESULTS_DIR), ECO_SLACK_FILE, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set mode $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)

# Wires are read back from SPEF, which gives the port paths up to 30 ps more delay than the
# extraction held in the session, as the sign-off reads them
proc read_wires {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    read_spef $::env(RESULTS_DIR)/eco.spef
}

# The mode's own constraints, with port budgets from the built tree. The wires go first, because
# the port budgets take the mean clock arrival that they give. Each mode has a session of its own,
# because shift runs all clocks in phase and times the crossings that func excludes.
read_wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set core_inputs [get_ports {enq_valid enq_channel[*] enq_first[*] enq_cells[*] enq_bytes[*] enq_error
    rd_ready rd_rvalid rd_rdata[*] fr_ready lk_rvalid lk_rnext[*] lk_rend lk_rbytes[*] lk_rerror
    reg_valid reg_write reg_addr[*] reg_wdata[*] core_rst_n}]
set core_outputs [get_ports {enq_full[*] rd_valid rd_addr[*] rd_free fr_valid fr_addr[*]
    lk_valid lk_addr[*] reg_rvalid reg_rdata[*]}]

# Functional bounds in shift
# Shift times the crossings like any other path, and its hold repair could stretch them past the
# one core period that the functional mode allows. The session keeps the functional bounds, so
# that hold repair leaves them met.
if {$mode eq "shift"} {
    foreach {from to} {core_clk ilk_tx_clk ilk_tx_clk core_clk ilk_rx_clk core_clk core_clk ilk_rx_clk} {
        set_max_delay 1111 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    }

    # The functional rounds repair the core ports against their functional hold budgets
    set_false_path -hold -from $core_inputs
    set_false_path -hold -to $core_outputs
}

# Nets named like a port they do not reach
# Synthesis can leave a port's name on an internal net, such as a tie that once drove a scan
# output before the chains were stitched. A netlist written from the layout would then give the
# port two drivers, so these nets are renamed after the flow's own pattern.
proc rename_port_named_nets {} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        set name [$port getName]
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ne [$port getNet]} {
            set new net_[string map {[ _ ] _} $name]
            $net rename $new
            puts "eco renamed net $name to $new"
        }
    }
}

proc report_slack {label} {
    global mode
    foreach corner [sta::corners] {
        set name [$corner name]
        puts [format "eco %-5s %-6s %-5s setup %8.2f  hold %8.2f" $mode $label $name \
            [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
    }
    report_checks -path_delay min_max -format end -group_path_count 3
}

proc worst {min_max} {
    set slack 1e9
    foreach corner [sta::corners] {
        set slack [expr {min($slack, [worst_slack -$min_max -corner [$corner name]])}]
    }
    return $slack
}

# Instances on each net, with their cells and places, to find the nets that the repair touched
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set ends {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend ends "[$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $ends]
    }
    return $pins
}

# Outputs driven straight from logic
# A scan output that the stitch took from a register's functional net has no buffer of its own.
set bare_outputs {}
if {$mode eq "func"} {
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend bare_outputs [$port getName]
            }
        }
    }
}
puts "eco $mode outputs without a buffer: [llength $bare_outputs]"

report_slack before
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Core input registers, one corner a session
# Their hold at FF and setup at SS pull against each other by a few ps, and a session with both
# corners reads them with one mean clock arrival for both. A report session at SS writes each
# register's setup slack, and a pad session at FF puts one SLVT buffer before each register that
# misses the hold margin and has the setup slack at SS to pay for it. The SLVT buffer gives the
# most delay at FF for its delay at SS of the kit's buffers. With its wire it costs up to 20 ps at
# SS and adds about 10 at FF, and this session reads setup about 4 ps better than the sign-off
# (run port-9), so a register is padded only where 2 ps are left after that.
# Where the setup slack is short of that, one RVT or LVT buffer that feeds only this register
# (the port's buffer or a first round's hold cell) goes to SLVT, the one that gives back the least
# that is enough. In SLVT the buffer right after the port, which sees the port's slow edge, gives
# back about 20 ps at SS, any other RVT buffer about 10 and an LVT one half that, and the pad then
# still adds 3 to 6 ps of hold at FF. A second swap would take back more hold than the pad adds.
# One pad adds about 6 ps at FF, which left returned_data[21] at -0.5 ps in the sign-off with 48 ps
# of setup to spare (run port-13). A register with that room gets one pad for each 6 ps that it
# misses the margin by, at most three, and one more only for each further 20 ps of setup.
set core_registers {}
foreach pin [get_fanout -from $core_inputs -endpoints_only] {
    if {[string first / [get_full_name $pin]] > 0} {
        lappend core_registers $pin
    }
}
if {$repair eq "report"} {
    set report [open $::env(RESULTS_DIR)/$::env(ECO_SLACK_FILE) w]
    foreach pin $core_registers {
        puts $report "[get_full_name $pin] [get_property $pin slack_max]"
    }
    close $report
    exit
}
# Buffers that feed only this register pin, each with what it gives back at SS in SLVT
proc own_buffers {pin} {
    set found {}
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
            break
        }
        set inst [get_cells -of_objects $driver]
        set cell [get_property $inst ref_name]
        if {![string match BUF* $cell]} {
            break
        }
        set pin [get_pins -of_objects $inst -filter "direction == input"]
        set first [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]
        if {[regexp {_(R|L)$} $cell -> vt]} {
            lappend found [list [expr {($vt eq "R" ? 10 : 5) * ($first ? 2 : 1)}] [get_full_name $inst]]
        }
    }
    lsort -integer -index 0 $found
}
set padded {}
set swapped {}
if {$repair eq "pad"} {
    set report [open $::env(RESULTS_DIR)/$::env(ECO_SLACK_FILE)]
    set setup_slack [dict create]
    foreach {name slack} [read $report] {
        dict set setup_slack $name $slack
    }
    close $report
    foreach pin $core_registers {
        set name [get_full_name $pin]
        if {[get_property $pin slack_min] >= $hold_margin || ![dict exists $setup_slack $name]} {
            continue
        }
        set room [expr {[dict get $setup_slack $name] - 26}]
        set pads($name) 1
        if {$room > 0} {
            set need [expr {int(ceil(($hold_margin - [get_property $pin slack_min]) / 6.0))}]
            set pads($name) [expr {max(1, min($need, 1 + int($room / 20), 3))}]
            lappend padded $name
            continue
        }
        foreach buffer [own_buffers $pin] {
            lassign $buffer gain buffer_name
            if {$room + $gain > 0} {
                lappend padded $name
                lappend swapped $buffer_name
                break
            }
        }
    }
    set total 0
    foreach name $padded {
        incr total $pads($name)
    }
    puts "eco $mode core input registers to pad: [llength $padded], pads: $total, buffers to SLVT: [llength $swapped]"
}
set late [expr {$repair in {setup both} && $mode eq "func" && [worst max] < $setup_margin}]
set early [expr {$repair in {hold both} && [worst min] < $hold_margin}]
if {!$late && !$early && [llength $bare_outputs] == 0 && [llength $padded] == 0} {
    puts "eco $mode nothing to repair"
    rename_port_named_nets
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

# Repair
set before [net_pins]
set old_cells [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
remove_fillers
global_route -start_incremental
foreach name $bare_outputs {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] \
        -buffer_name eco_port_buffer -net_name eco_port_net
}
# Hold cells stay as they are in a setup repair, because it sees one mode and would take out the
# padding that the other needs. The repair may not move the clock tree
# either, because the port budgets were taken from it.
if {$repair eq "setup"} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
} elseif {$repair eq "hold"} {
    repair_timing -hold -hold_margin $hold_margin
} elseif {$repair eq "pad"} {
    foreach name $swapped {
        set inst [[ord::get_db_block] findInst $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $name [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]
        $inst setDoNotTouch $kept
    }
    foreach name $padded {
        for {set pad 0} {$pad < $pads($name)} {incr pad} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $name] \
                -buffer_name hold_eco -net_name hold_eco_net
        }
    }
} else {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp
}
detailed_placement
check_placement -verbose

# New hold cells
# A later repair in another mode or corner would take them out as buffers that do not pay.
if {$repair in {hold pad}} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] ni $old_cells} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "eco $mode new cells kept from later repairs: $kept"
}

# New wires for the nets whose ends were added, moved or resized
set after [net_pins]
set touched 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco $mode nets to route again: $touched"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${mode}_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

read_wires
report_slack after
rename_port_named_nets
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
