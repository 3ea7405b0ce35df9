# eqm_top pins, after the macros and the grid: cell bus, AXI and scan on the west edge, each link beside
# its partition on the east edge, dn_in on the north edge over the spine and dn_out straight below it

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[[$block getDieArea] xMax] / $units}]
set height [expr {[[$block getDieArea] yMax] / $units}]

proc layer_width {layer} {
    expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    return $names
}

proc macro_box {pattern} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            return [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
        }
    }
    error "eqm_top pins: no macro matches $pattern"
}

# Spread ports in order along a segment of one edge, west and east from north to south, north and
# south from west to east, alternating between two layers. Returns the count.
proc place_segment {ports edge low high layers} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set width [expr {[[$block getDieArea] xMax] / $units}]
    set height [expr {[[$block getDieArea] yMax] / $units}]
    set step [expr {($high - $low) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            west {
                set location [list 0 [expr {$high - ($index + 0.5) * $step}]]
                set size [list 0.240 [layer_width $layer]]
            }
            east {
                set location [list $width [expr {$high - ($index + 0.5) * $step}]]
                set size [list 0.240 [layer_width $layer]]
            }
            north {
                set location [list [expr {$low + ($index + 0.5) * $step}] $height]
                set size [list [layer_width $layer] 0.240]
            }
            south {
                set location [list [expr {$low + ($index + 0.5) * $step}] 0]
                set size [list [layer_width $layer] 0.240]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    return $index
}

proc partition_scan {link} {
    set names {}
    foreach direction {scan_in scan_out} {
        for {set chain 0} {$chain < 16} {incr chain} {
            lappend names "$direction\[[expr {8 + 16 * $link + $chain}]\]"
        }
    }
    return $names
}

# West edge, row by row
# Row k of the floorplan gets partition k's scan ports, the cell bus sits at mid-height beside the
# ingress and the tail and length memories, AXI in the north row, the top's own chains in the south row.
set boxes [lmap link {0 1 2 3} {macro_box "^u_port$link\$"}]
set bounds [list [expr {$height - 2.0}]]
foreach upper [lrange $boxes 0 2] lower [lrange $boxes 1 3] {
    lappend bounds [expr {([lindex $upper 1] + [lindex $lower 3]) / 2}]
}
lappend bounds 2.0
set cell_bus [port_names {core_clk core_rst_n cell_ready cell_valid cell_sop cell_eop cell_queue*
    cell_bytes* cell_data*}]
set cell_half [expr {0.25 * [llength $cell_bus]}]
set cell_top [expr {$height / 2 + $cell_half}]
set cell_bottom [expr {$height / 2 - $cell_half}]
if {$cell_top > [lindex $bounds 1] || $cell_bottom < [lindex $bounds 3]} {
    error "eqm_top pins: the cell bus does not fit between the outer rows"
}

set placed 0
incr placed [place_segment [concat [port_names {cfg_clk cfg_rst_n axi_*}] [partition_scan 0]] west \
    [lindex $bounds 1] [lindex $bounds 0] {M4 M6}]
incr placed [place_segment [partition_scan 1] west $cell_top [lindex $bounds 1] {M4 M6}]
incr placed [place_segment $cell_bus west $cell_bottom $cell_top {M4 M6}]
incr placed [place_segment [partition_scan 2] west [lindex $bounds 3] $cell_bottom {M4 M6}]
set top_scan [port_names {scan_en test_mode}]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
incr placed [place_segment [concat $top_scan [partition_scan 3]] west [lindex $bounds 4] \
    [lindex $bounds 3] {M4 M6}]

# East edge: each link port level with the partition pin that it joins
# The port's buffer stands in the east strip, between the partition and the die edge.
for {set link 0} {$link < 4} {incr link} {
    set partition [$block findInst u_port$link]
    set names [dict create ilk_tx_clk ilk_tx_clk$link ilk_rx_clk ilk_rx_clk$link \
        ilk_tx_rst_n ilk_tx_rst_n$link ilk_rx_rst_n ilk_rx_rst_n$link xoff_valid ilk${link}_xoff_valid]
    foreach iterm [$partition getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $names $pin]} {
            set port [dict get $names $pin]
        } elseif {[regexp {^(tx_data|tx_hdr|xoff_calendar)\[(\d+)\]$} $pin -> bus bit]} {
            set port [string map [list tx_data ilk${link}_tx_data tx_hdr ilk${link}_tx_hdr \
                xoff_calendar ilk${link}_xoff] $bus]\[$bit\]
        } else {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        place_pin -pin_name $port -layer $layer -location [list $width $y] \
            -pin_size [list 0.240 [layer_width $layer]] -force_to_die_boundary
        incr placed
    }
}

# North and south edges over the east data column and the spine, where the read trees leave M5 and
# M7 free. dn_clk and dn_rst_n sit over the middle of the spine, between the two halves of the bus,
# and bit i of dn_out lies straight below bit i of dn_in on the same layer.
set dn_west [expr {[lindex [macro_box {^u_data_bank1\.}] 0] + 2.0}]
set dn_east [expr {[lindex [macro_box {^u_link_bank0\.}] 0] - 2.0}]
set spine_centre [expr {([lindex [macro_box {^u_data_bank1\.}] 2] + $dn_east + 2.0) / 2}]
incr placed [place_segment [port_names {dn_clk dn_rst_n}] north [expr {$spine_centre - 0.5}] \
    [expr {$spine_centre + 0.5}] {M7 M5}]
set dn_in [port_names dn_in*]
set dn_out [port_names dn_out*]
set half [expr {[llength $dn_in] / 2}]
foreach edge {north south} bus [list $dn_in $dn_out] {
    incr placed [place_segment [lrange $bus 0 [expr {$half - 1}]] $edge $dn_west \
        [expr {$spine_centre - 1.0}] {M5 M7}]
    incr placed [place_segment [lrange $bus $half end] $edge [expr {$spine_centre + 1.0}] $dn_east {M5 M7}]
}

# Every signal port must have a place
set signals [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
if {$placed != [llength $signals]} {
    error "eqm_top pins: [expr {[llength $signals] - $placed}] ports have no edge"
}
