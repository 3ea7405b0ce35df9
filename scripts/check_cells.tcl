# Hold buffers and SLVT cells of one laid-out level: CELLS_LEVEL, CELLS_DEF, CELLS_LEFS, CELLS_TABLE
# A hold buffer is a buffer that the timing repair inserted for hold, which names it hold<N> (an ECO
# that adds hold buffers keeps "hold" in their names), or any delay cell (the kit's HB1 to HB4), however
# it got there. Shares are of the level's own logic cells: tap, filler and decap cells, the memories
# and the partitions are left out.
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(CELLS_LEVEL)
set limits {eqm_port 8.0 eqm_top 10.0}
set slvt_limit 35.0
set failures 0
proc result {item passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts "[expr {$passed ? {PASS} : {FAIL}}] $item: $detail"
}
proc give_up {message} {
    puts "FAIL check_cells: $message"
    exit 1
}
if {![dict exists $limits $level]} {
    give_up "no hold buffer limit for level $level"
}
if {![file readable $::env(CELLS_DEF)]} {
    give_up "no layout $::env(CELLS_DEF)"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CELLS_LEFS) {
    read_lef $lef
}
read_def $::env(CELLS_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    give_up "$::env(CELLS_DEF) holds [$block getName], not $level"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Logic cells by kind
set cells 0
set area 0.0
set hold_count 0
set hold_area 0.0
set delay_count 0
set delay_area 0.0
set slvt 0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {$flavour eq "SL"} {
        incr slvt
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
    if {[string match HB* $name]} {
        incr delay_count
        set delay_area [expr {$delay_area + $cell_area}]
    } elseif {[string match -nocase *hold* [lindex [split [$inst getName] /] end]] && [string match BUF* $name]} {
        incr hold_count
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
if {[llength $unknown]} {
    give_up "cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
}
if {$cells == 0} {
    give_up "no logic cells in $::env(CELLS_DEF)"
}

# Hold buffer table, one row a corner
set share [expr {100.0 * ($hold_area + $delay_area) / $area}]
set limit [dict get $limits $level]
set table [open $::env(CELLS_TABLE) w]
puts $table "$level: [file normalize $::env(CELLS_DEF)]"
puts $table ""
puts $table [format "%-8s %-6s %8s %8s %12s %14s %7s %7s" level corner "hold" delay "area um2" "level um2" share limit]
foreach corner {SS TT FF} {
    puts $table [format "%-8s %-6s %8d %8d %12.2f %14.2f %6.2f%% %6.1f%%" $level $corner $hold_count $delay_count \
        [expr {$hold_area + $delay_area}] $area $share $limit]
}
puts $table ""
puts $table "One database holds the hold repair of every corner, so the rows are the same figures. The corners"
puts $table "differ only in which paths needed the buffers, which this table does not split."
puts $table ""
close $table

foreach corner {SS TT FF} {
    result hold_buffers/$level/$corner [expr {$share <= $limit}] \
        [format "%d hold buffers and %d delay cells, %.2f of %.2f um2, %.2f%%, at most %.1f%%" $hold_count $delay_count \
            [expr {$hold_area + $delay_area}] $area $share $limit]
}
set slvt_share [expr {100.0 * $slvt / $cells}]
result slvt/$level [expr {$slvt_share <= $slvt_limit}] \
    [format "%d of %d cells, %.2f%%, at most %.1f%% (%.1f%% of the cell area)" $slvt $cells $slvt_share $slvt_limit \
        [expr {100.0 * $slvt_area / $area}]]

puts "check_cells: $level, $failures failed"
if {$failures} {
    exit 1
}
