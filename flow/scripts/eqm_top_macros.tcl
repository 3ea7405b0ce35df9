# eqm_top macros in four rows, row 0 the northmost: data banks 2k and 2k+1, link banks 2k and 2k+1
# and partition k in row k, the tail and length memories in the west strip

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# Each wrapper holds one macro, found by its instance name
proc instance_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "eqm_top macros: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Lower left corner on the site grid in x and on a multiple of step in y, fixed from here on
proc place_fixed {name x y orientation step} {
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {round($y / $step) * $step}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

lassign [master_size eqm_port] port_width port_height
lassign [master_size fakeram7_256x256] bank_width bank_height
lassign [master_size fakeram7_256x32] link_width link_height
lassign [master_size fakeregfile_128x64] ram_width ram_height

# Rows, centred in the die
set row_pitch [expr {$port_height + $::env(EQM_PORT_GAP)}]
set rows_bottom [expr {($die_height - 4 * $row_pitch) / 2}]
set row_bottom {}
for {set row 0} {$row < 4} {incr row} {
    lappend row_bottom [expr {$rows_bottom + (3 - $row) * $row_pitch}]
}

# Columns from west to east
set west_bank_x $::env(EQM_WEST_STRIP)
set east_bank_x [expr {$west_bank_x + $bank_width + $::env(EQM_BANK_CHANNEL)}]
set spine_x [expr {$east_bank_x + $bank_width}]
set link_x [expr {$spine_x + $::env(EQM_SPINE)}]
set port_x [expr {$die_width - $::env(EQM_CORE_MARGIN) - $::env(EQM_EAST_STRIP) - $port_width}]
if {$port_x < $link_x + $link_width + $::env(EQM_LINK_CHANNEL) - 0.054} {
    error "eqm_top macros: the partitions overlap the link channel"
}

# Memory pins lie on the M4 tracks (48 nm) when the macro's origin is on a multiple of 2.16 um,
# which also keeps it on the rows. The partition's M4 and M6 pins need a multiple of 0.192 um.
set ram_step 2.16
set port_step 0.192

# Data banks, centred in their row, both columns with their pins towards the bank channel
for {set bank 0} {$bank < 8} {incr bank} {
    set row [expr {$bank / 2}]
    set y [expr {[lindex $row_bottom $row] + ($row_pitch - $bank_height) / 2}]
    if {$bank % 2 == 0} {
        place_fixed [instance_of "^u_data_bank${bank}\\."] $west_bank_x $y MY $ram_step
    } else {
        place_fixed [instance_of "^u_data_bank${bank}\\."] $east_bank_x $y R0 $ram_step
    }
}

# Link banks stacked in their row, the even one on top, pins towards the partition
set link_pitch [expr {ceil($link_height / $ram_step) * $ram_step}]
for {set bank 0} {$bank < 8} {incr bank} {
    set row [expr {$bank / 2}]
    set y [expr {[lindex $row_bottom $row] + ($row_pitch - $link_pitch - $link_height) / 2}]
    set y [expr {round($y / $ram_step) * $ram_step}]
    if {$bank % 2 == 0} {
        set y [expr {$y + $link_pitch}]
    }
    place_fixed [instance_of "^u_link_bank${bank}\\."] $link_x $y MY $ram_step
}

# Tail and length memories at mid-height against the west data column, pins towards the ingress
set ram_x [expr {$west_bank_x - $ram_width - 2.0}]
set middle [expr {$die_height / 2}]
place_fixed [instance_of {^u_tail_ram\.}] $ram_x [expr {$middle + 2.16}] R0 $ram_step
place_fixed [instance_of {^u_length_ram\.}] $ram_x [expr {$middle - 2.16 - $ram_height}] R0 $ram_step

# Partitions one east strip inside the core's east edge, half a gap inside their row
for {set link 0} {$link < 4} {incr link} {
    set y [expr {[lindex $row_bottom $link] + $::env(EQM_PORT_GAP) / 2.0}]
    place_fixed [instance_of "^u_port${link}\$"] $port_x $y R0 $port_step
}

# Every macro of the netlist must have been placed here
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "eqm_top macros: [$inst getName] has no place"
    }
}
