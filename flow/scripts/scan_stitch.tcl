# Scan stitching by location after the first global placement
# SCAN_CHAINS gives each clock domain its chains (core_clk:0-14), or several domains chains that they
# share in that order (ilk_tx_clk,ilk_rx_clk:15). SCAN_SYNC_FIRST names the synchronizer first
# stages, which may not end a chain.

set block [ord::get_db_block]

# The port that clocks a flop, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Flops of each domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    dict lappend domains $root $inst
}

# Chains of each group of domains
set groups {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clocks range
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    set chains {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chains $chain
    }
    lappend groups [split $clocks ,] $chains
}
set grouped [concat {*}[dict keys $groups]]
foreach clock [dict keys $domains] {
    if {$clock ni $grouped} {
        error "scan stitch: SCAN_CHAINS gives no chain to the flops of $clock"
    }
}
foreach clock $grouped {
    if {![dict exists $domains $clock]} {
        error "scan stitch: $clock has chains but no flops"
    }
}

set sync_first {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set sync_first $::env(SCAN_SYNC_FIRST)
}
proc is_sync_first {inst patterns} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Serpentine order over bands of 20 rows, west to east and back, domain by domain, then cut
# into chains of equal length
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tclock\tinstance"
set first_stages 0
set lockups 0
dict for {clocks chains} $groups {
    set ordered {}
    foreach clock $clocks {
        set keyed {}
        foreach inst [dict get $domains $clock] {
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
            incr first_stages [is_sync_first $inst $sync_first]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [list $clock [lindex $item 2]]
        }
    }
    set count [llength $ordered]
    set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    if {$length > $::env(SCAN_MAX_LENGTH)} {
        error "scan stitch: $count flops of $clocks need chains of $length, over $::env(SCAN_MAX_LENGTH)"
    }
    set start 0
    foreach chain $chains {
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        if {![llength $members]} {
            error "scan stitch: chain $chain of $clocks is empty"
        }

        # A chain may not end on a synchronizer's first stage: move the last other flop to the end
        if {[is_sync_first [lindex $members end 1] $sync_first]} {
            for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
                if {![is_sync_first [lindex $members $index 1] $sync_first]} {
                    break
                }
            }
            if {$index < 0} {
                error "scan stitch: chain $chain holds only synchronizer first stages"
            }
            set other [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend members $other
        }

        # scan_in to the first SI, each QN to the next SI, the last QN to scan_out. Where the chain
        # changes domain, a lockup latch on the clock of the flop before it, open while that clock is
        # low, holds the bit for half a cycle against the skew between the two trees.
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan stitch: no scan port for chain $chain"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set position 0
        set previous ""
        foreach member $members {
            lassign $member clock inst
            if {$previous ne "" && $clock ne [lindex $previous 0]} {
                set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                [$lockup findITerm CLK] connect [[[lindex $previous 1] findITerm CLK] getNet]
                [$lockup findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
                [$lockup findITerm Q] connect $net
                $lockup setLocation {*}[[lindex $previous 1] getLocation]
                $lockup setPlacementStatus PLACED
                puts $report "$chain\t$position\t[lindex $previous 0]\t[$lockup getName]"
                incr lockups
                incr position
            }
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]"]
                $qn connect $net
            }
            puts $report "$chain\t$position\t$clock\t[$inst getName]"
            set previous $member
            incr position
        }

        # The RTL ties scan_out low: drop the tie and drive the port from the chain
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
                set tie [[lindex [$tied getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }
        $scan_out connect $net
        puts "scan stitch: chain $chain ($clocks) holds [llength $members] flops"
    }
}
close $report
puts "scan stitch: $lockups lockup latches"

# The lockup latches came after the grid, so they take its supply connections now
if {$lockups} {
    global_connect
}
if {[llength $sync_first] && $first_stages == 0} {
    error "scan stitch: SCAN_SYNC_FIRST matches no flop"
}
