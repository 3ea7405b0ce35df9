# Scan chains stitched again by clock leaf after the clock tree
# Each chain keeps the flops, the first and last flop and the lockup latch that the placement's
# stitch gave it, so its scan ports and the latch see the same cells as before. Between those, the
# flops under one clock leaf follow one another, nearest first. A hop between flops under two
# leaves sees the derate on both leaves' own branches, which cost about 20 ps of hold at FF in
# release 1.1, where 9,909 of the partition's 13,951 hops crossed leaves.

set block [ord::get_db_block]
set chain_report $::env(REPORTS_DIR)/scan_chains.txt

# Chains as placed
set channel [open $chain_report]
gets $channel header
if {$header ne "chain\tposition\tclock\tinstance"} {
    error "scan restitch: $chain_report has no chain report header"
}
set chains {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan restitch: no instance $name in chain $chain"
    }
    set placed [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$placed != $position} {
        error "scan restitch: chain $chain jumps from position $placed to $position"
    }
    dict lappend chains $chain [list $clock $inst]
}
close $channel
if {![dict size $chains]} {
    error "scan restitch: $chain_report lists no chain"
}

proc scan_input {inst} {
    set pin [$inst findITerm SI]
    expr {$pin eq "NULL" ? [$inst findITerm D] : $pin}
}
proc scan_output {inst} {
    set pin [$inst findITerm QN]
    expr {$pin eq "NULL" ? [$inst findITerm Q] : $pin}
}
proc leaf {inst} {
    [[$inst findITerm CLK] getNet] getName
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Hops that cross leaves, before
proc crossings {elements} {
    set count 0
    for {set index 1} {$index < [llength $elements]} {incr index} {
        if {[leaf [lindex $elements $index 1]] ne [leaf [lindex $elements $index-1 1]]} {
            incr count
        }
    }
    return $count
}
set before 0
dict for {chain elements} $chains {
    incr before [crossings $elements]
}

# Every hop inside a chain comes apart. The first element keeps its scan_in and the last its
# scan_out, with their port buffers.
dict for {chain elements} $chains {
    foreach element [lrange $elements 1 end] {
        [scan_input [lindex $element 1]] disconnect
    }
}

# Buffers that the placement's repair put on the old hops now drive nothing
set removed 0
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} {
        break
    }
    foreach inst $idle {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

# Leaf order of one segment between fixed ends: the flops under the first one's leaf, then the
# leaf whose nearest flop is nearest, and so on, with the last one's leaf at the end
proc leaf_order {first middle last} {
    set groups {}
    foreach element $middle {
        dict lappend groups [leaf [lindex $element 1]] $element
    }
    set head [leaf [lindex $first 1]]
    set tail [leaf [lindex $last 1]]
    set ordered {}
    set here [lindex $first 1]
    while {[dict size $groups]} {
        if {[dict exists $groups $head]} {
            set next $head
        } else {
            set next ""
            set best -1
            foreach name [lsort [dict keys $groups]] {
                if {$name eq $tail && [dict size $groups] > 1} {
                    continue
                }
                foreach element [dict get $groups $name] {
                    set gap [distance $here [lindex $element 1]]
                    if {$best < 0 || $gap < $best} {
                        set best $gap
                        set next $name
                    }
                }
            }
        }
        set left [dict get $groups $next]
        dict unset groups $next
        while {[llength $left]} {
            set pick 0
            set best -1
            for {set index 0} {$index < [llength $left]} {incr index} {
                set gap [distance $here [lindex $left $index 1]]
                if {$best < 0 || $gap < $best} {
                    set best $gap
                    set pick $index
                }
            }
            lappend ordered [lindex $left $pick]
            set here [lindex $left $pick 1]
            set left [lreplace $left $pick $pick]
        }
    }
    return $ordered
}

# New order, segment by segment around the lockup latches, and the hops connected
set report [open $chain_report w]
puts $report "chain\tposition\tclock\tinstance"
set after 0
foreach chain [lsort -integer [dict keys $chains]] {
    set elements [dict get $chains $chain]
    set last [expr {[llength $elements] - 1}]
    set fixed [list 0 $last]
    for {set index 0} {$index <= $last} {incr index} {
        if {[string match DLL* [[[lindex $elements $index 1] getMaster] getName]]} {
            lappend fixed [expr {max($index - 1, 0)}] $index [expr {min($index + 1, $last)}]
        }
    }
    set fixed [lsort -integer -unique $fixed]
    set ordered [list [lindex $elements 0]]
    foreach start [lrange $fixed 0 end-1] end [lrange $fixed 1 end] {
        set middle [lrange $elements $start+1 $end-1]
        lappend ordered {*}[leaf_order [lindex $elements $start] $middle [lindex $elements $end]]
        lappend ordered [lindex $elements $end]
    }
    if {[llength $ordered] != [llength $elements]} {
        error "scan restitch: chain $chain lost flops"
    }
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set previous [lindex $ordered $index-1 1]
        set output [scan_output $previous]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$previous getName]"]
            $output connect $net
        }
        [scan_input [lindex $ordered $index 1]] connect $net
    }
    set position 0
    foreach element $ordered {
        puts $report "$chain\t$position\t[lindex $element 0]\t[[lindex $element 1] getName]"
        incr position
    }
    incr after [crossings $ordered]
}
close $report
puts "scan restitch: [dict size $chains] chains, hops across clock leaves $before before and $after after,\
    $removed idle buffers removed"
