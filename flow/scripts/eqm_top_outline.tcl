# eqm_top die from the partition's outline and the columns of the floorplan

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eqm_top outline: no master $name"
    }
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

lassign [master_size eqm_port] port_width port_height
lassign [master_size fakeram7_256x256] bank_width bank_height
lassign [master_size fakeram7_256x32] link_width link_height

# Rows: one partition height plus the gap between partitions
set row_pitch [expr {$port_height + $::env(EQM_PORT_GAP)}]
if {$bank_height > $row_pitch || 2 * $link_height > $row_pitch} {
    error "eqm_top outline: the banks do not fit a row of $row_pitch um"
}
set height [expr {4 * $row_pitch}]

# Columns from west to east: west strip, data bank, bank channel, data bank, spine, link banks,
# link channel, partition, east strip
set width [expr {$::env(EQM_WEST_STRIP) + 2 * $bank_width + $::env(EQM_BANK_CHANNEL) \
    + $::env(EQM_SPINE) + $link_width + $::env(EQM_LINK_CHANNEL) + $port_width \
    + $::env(EQM_EAST_STRIP) + $::env(EQM_CORE_MARGIN)}]

# The width is rounded up to 0.432 um (sites and the M1 to M5 tracks), the height to 2.16 um
# (eight rows and the M4 tracks), so that the macros can stand on both grids.
set width [expr {ceil($width / 0.432 - 1e-6) * 0.432}]
set height [expr {ceil($height / 2.16 - 1e-6) * 2.16}]
set margin $::env(EQM_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] \
    [expr {$height - $margin}]]
puts [format "eqm_top outline: partition %.3f x %.3f um, row pitch %.3f um, die %.3f x %.3f um" \
    $port_width $port_height $row_pitch $width $height]
