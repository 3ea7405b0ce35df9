# eqm_top after the clock tree: memories onto the register tree, then timing repair against port
# budgets taken from the built tree

set block [ord::get_db_block]

proc is_register {master} {
    expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# Nets of core_clk's tree ahead of any clock gate, each with its driving buffer, and the top's
# registers on them
set tree_nets {}
set registers {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[is_register $master]} {
            lappend registers $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend tree_nets [list $net [$iterm getInst]]
        }
    }
}
if {![llength $tree_nets] || ![llength $registers]} {
    error "eqm_top post-CTS: core_clk has no buffered tree"
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rising_arrival {iterm} {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}
}

# Registers' mean arrival, which the memories aim at
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(EQM_SDC)
set total 0.0
foreach iterm $registers {
    set total [expr {$total + [rising_arrival $iterm]}]
}
set target [expr {$total / [llength $registers]}]
puts [format "eqm_top post-CTS: %d registers on core_clk, mean arrival %.1f ps" [llength $registers] $target]

# Memories
# Each memory gets two buffers of its own: one beside the driver of a tree net, which drives the
# long wire, and one at the memory's clock pin, which keeps its edge sharp. The tree net is the one
# that brings the memory's clock nearest the registers' mean arrival. Most memory pins face the
# bank channel, where few registers stand, so the nearest leaf alone clocked some memories 85 ps
# after the registers. One buffer at the pin put the long wire on the tree and clocked a memory
# 169 ps late, and one beside the driver left 188 ps of slew at the pin (SS). The twelve nets whose
# driver's arrival and distance (0.5 ps/um) promise the nearest arrival are tried, and the twelve
# nearest of those that arrive 40 ps before the mean, twice over, so that the second pass sees the
# loads of the first. The second set serves the memories far from the registers, which the first
# had clocked up to 121 ps late.
# The wire from the first buffer is cut into equal pieces no longer than repeater_reach, with a
# repeater of the same cell between pieces. Over 267 um from a BUFx16f, the slow edge at the second
# buffer reached 334 ps at SS in the sign-off (limit 320 ps). Wire delay does not scale with the
# cells' from SS to FF, so with one repeater in wires over 200 um the memories at the end of the
# longest wires came up to 57 ps after the registers' mean at FF and 12 ps after it at SS
# (u_data_bank6, run top-14), and the top's own skew reached 92.3 ps at FF against 78.5 ps at SS.
set repeater_reach 100.0

# Every buffer of a memory's branch is a BUFx16f, which the reach above was set for. Taking the cell
# of the first candidate net's driver gave u_data_bank6 a chain of BUFx3 over 250 um, which clocked
# it 117 ps after the registers' mean and left u_tail_ram's pin with 122 ps of slew at SS (run top-17).
set memory_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
if {$memory_master eq "NULL"} {
    error "eqm_top post-CTS: no BUFx16f_ASAP7_75t_R"
}

# Connects head to tail through a repeater between each two pieces of the wire, after taking away
# the repeaters of the last try
proc chain_memory_clock {block head tail wire name reach} {
    set piece 1
    while {[set old [$block findInst clkbuf_memory_middle${piece}_$name]] ne "NULL"} {
        odb::dbInst_destroy $old
        odb::dbNet_destroy [$block findNet clknet_memory_middle${piece}_$name]
        incr piece
    }
    lassign [$head getLocation] head_x head_y
    lassign [$tail getLocation] tail_x tail_y
    set length [expr {(abs($head_x - $tail_x) + abs($head_y - $tail_y)) / 1000.0}]
    set pieces [expr {max(1, int(ceil($length / $reach)))}]
    [$tail findITerm A] disconnect
    set feed $wire
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set repeater [odb::dbInst_create $block [$head getMaster] clkbuf_memory_middle${piece}_$name]
        set net [odb::dbNet_create $block clknet_memory_middle${piece}_$name]
        $net setSigType CLOCK
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $net
        $repeater setLocation [expr {$head_x + ($tail_x - $head_x) * $piece / $pieces}] \
            [expr {$head_y + ($tail_y - $head_y) * $piece / $pieces}]
        $repeater setPlacementStatus PLACED
        set feed $net
    }
    [$tail findITerm A] connect $feed
    return [expr {$pieces - 1}]
}
set memories [dict create]
foreach iterm $::eqm_memory_clocks {
    dict lappend memories [$iterm getInst] $iterm
}
foreach pass {1 2} {
    dict for {memory pins} $memories {
        set box [[lindex $pins 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set by_estimate {}
        set early {}
        foreach entry $tree_nets {
            lassign $entry net driver
            lassign [$driver getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
            set arrival [rising_arrival [$driver findITerm Y]]
            set estimate [expr {$arrival + 40.0 + 0.5 * $distance}]
            lappend by_estimate [list [expr {abs($estimate - $target)}] $net $driver]
            if {$arrival < $target - 40.0} {
                lappend early [list $distance $net $driver]
            }
        }
        set candidates [concat [lrange [lsort -real -index 0 $by_estimate] 0 11] \
            [lrange [lsort -real -index 0 $early] 0 11]]

        # Buffers and nets of the memory's own on the first pass
        set name [string map {. _} [$memory getName]]
        set head [$block findInst clkbuf_memory_head_$name]
        if {$head eq "NULL"} {
            set head [odb::dbInst_create $block $memory_master clkbuf_memory_head_$name]
            set tail [odb::dbInst_create $block $memory_master clkbuf_memory_$name]
            set wire [odb::dbNet_create $block clknet_memory_wire_$name]
            set net [odb::dbNet_create $block clknet_memory_$name]
            foreach clock_net [list $wire $net] {
                $clock_net setSigType CLOCK
            }
            [$head findITerm Y] connect $wire
            [$tail findITerm Y] connect $net
            foreach iterm $pins {
                $iterm connect $net
            }
            $tail setLocation $pin_x $pin_y
            foreach buffer [list $head $tail] {
                $buffer setPlacementStatus PLACED
            }
        }
        set tail [$block findInst clkbuf_memory_$name]
        set wire [$block findNet clknet_memory_wire_$name]

        set best ""
        foreach candidate $candidates {
            lassign $candidate error feed driver
            $head setLocation {*}[$driver getLocation]
            [$head findITerm A] disconnect
            [$head findITerm A] connect $feed
            chain_memory_clock $block $head $tail $wire $name $repeater_reach
            estimate_parasitics -placement
            set error [expr {abs([rising_arrival [lindex $pins 0]] - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $candidate
                set best_error $error
            }
        }
        lassign $best error feed driver
        $head setLocation {*}[$driver getLocation]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $feed
        chain_memory_clock $block $head $tail $wire $name $repeater_reach
    }
}

# Repeaters as chosen
dict for {memory pins} $memories {
    set name [string map {. _} [$memory getName]]
    set repeaters 0
    while {[$block findInst clkbuf_memory_middle[expr {$repeaters + 1}]_$name] ne "NULL"} {
        incr repeaters
    }
    puts "eqm_top post-CTS: [$memory getName] clock wire has $repeaters repeaters"
}

# Memories early
# The memory branches are aimed at the registers' mean at SS. Their RVT buffers gain more from SS
# to FF than the registers' branches and far more than the partitions' SLVT trees, so at FF the
# earliest memories came up to 35 ps before the earliest register and set the skew across levels
# (u_data_bank2.u_macro at 236.9 ps and u_port3's last flop at 334.2 ps, run top-16). A memory
# that arrives more than fast_lead before the registers' mean at FF gets SLVT buffers at its clock
# pins, one at a time, as long as it stays within slow_lag after their mean at SS.
# With every branch built of BUFx16f no memory needed one in run top-19. A memory more than
# slow_lead before the registers' mean at SS gets them too: in run top-31 the best branch of
# u_data_bank7 came 57 ps before the mean at SS but only 18.8 ps before it at FF, and the top's
# core_clk skew at SS reached 92.8 ps against 80 ps.
set fast_lead 20.0
set slow_lag 10.0
set slow_lead 30.0
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

proc corner_arrival {iterm corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [sta_pin $iterm]]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "eqm_top post-CTS: no core_clk arrival at [[$iterm getInst] getName] in $corner"
    }
    return $late
}

proc corner_mean {iterms corner} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [corner_arrival $iterm $corner]}]
    }
    expr {$total / [llength $iterms]}
}

estimate_parasitics -placement
set fast_mean [corner_mean $registers fast]
set slow_mean [corner_mean $registers slow]
puts [format "eqm_top post-CTS: registers' mean arrival %.1f ps at FF, %.1f ps at SS" $fast_mean $slow_mean]
dict for {memory pins} $memories {
    set name [string map {. _} [$memory getName]]
    set tail [$block findInst clkbuf_memory_$name]
    set added 0
    while {$added < 3 && ([corner_arrival [lindex $pins 0] fast] < $fast_mean - $fast_lead
            || [corner_arrival [lindex $pins 0] slow] < $slow_mean - $slow_lead)} {
        incr added
        set feed [[lindex $pins 0] getNet]
        set buffer [odb::dbInst_create $block $delay_master clkbuf_memory_delay${added}_$name]
        set net [odb::dbNet_create $block clknet_memory_delay${added}_$name]
        $net setSigType CLOCK
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        if {[corner_arrival [lindex $pins 0] slow] > $slow_mean + $slow_lag} {
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $feed
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr added -1
            estimate_parasitics -placement
            break
        }
    }
    puts [format "eqm_top post-CTS: %s has %d delay buffers, %.1f ps at FF, %.1f ps at SS" [$memory getName] \
        $added [corner_arrival [lindex $pins 0] fast] [corner_arrival [lindex $pins 0] slow]]
}

# Registers far from their leaf
# The tree builder bounds a leaf's load, not its reach: it hung three core_clk registers of
# u_config.u_bridge, which stand beside the cfg_clk registers, on a leaf buffer 90 um away, and the
# sign-off read 71.3 ps of slew at their clock pins at TT (limit 60 ps; make signoff at 40b1277),
# where registers up to 82 um from a leaf buffer stayed within it. Registers farther than
# leaf_reach from their leaf's driver get a buffer of their own at their centre, fed from the leaf.
set leaf_reach 75.0
set far_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
if {$far_master eq "NULL"} {
    error "eqm_top post-CTS: no BUFx12f_ASAP7_75t_R"
}
set far_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || ![is_register [$inst getMaster]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0 > $leaf_reach} {
            lappend far $iterm
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {![llength $far]} {
        continue
    }
    incr far_buffers
    set buffer [odb::dbInst_create $block $far_master clkbuf_far_[$net getName]]
    set far_net [odb::dbNet_create $block clknet_far_[$net getName]]
    $far_net setSigType CLOCK
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts [format "eqm_top post-CTS: %d registers of %s more than %.0f um from its driver get a buffer" \
        [llength $far] [$net getName] $leaf_reach]
}
puts "eqm_top post-CTS: $far_buffers leaf nets with far registers"

# Scan chains again, by clock leaf
source $::env(SCAN_RESTITCH_TCL)

global_connect
detailed_placement

# Arrivals as built, the partitions' at their pins
estimate_parasitics -placement
set total 0.0
foreach iterm $registers {
    set total [expr {$total + [rising_arrival $iterm]}]
}
puts [format "eqm_top post-CTS: registers' mean arrival %.1f ps" [expr {$total / [llength $registers]}]]
dict for {memory pins} $memories {
    puts [format "eqm_top post-CTS: %s at %.1f ps" [$memory getName] [rising_arrival [lindex $pins 0]]]
}
for {set link 0} {$link < 4} {incr link} {
    set pin [[$block findInst u_port$link] findITerm core_clk]
    puts [format "eqm_top post-CTS: u_port$link/core_clk at %.1f ps" [rising_arrival $pin]]
}

# Port buffers
# The buffer or inverter behind each input port and ahead of each output port is kept whole. The
# placement's repair turns most dn_in buffers into inverters, and setup repair here had then rebuilt
# 404 of them together with their loads into AND2 cells fed straight from the port, which leaves the
# port without a buffer of its own.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "eqm_top post-CTS: $port_buffers port buffers kept"

# Repair with the built tree
# The constraints are read again, because the port budgets follow the registers' mean arrival.
read_sdc $::env(EQM_SDC)
report_clock_latency -digits 1
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
