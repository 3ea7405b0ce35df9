# Input port buffers fixed where the detailed placement legalized them at their pins
# eqm_port_input_buffers.tcl moved them there and kept their pins' nets from repair. Firm, they stay
# through the clock tree's repair and the routed ECOs, which otherwise pulled one back towards its
# loads.
set block [ord::get_db_block]
set fixed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![$net isDoNotTouch]} {
        continue
    }
    foreach iterm [$net getITerms] {
        [$iterm getInst] setPlacementStatus FIRM
        incr fixed
    }
}
if {$fixed == 0} {
    error "input fix: no input port buffer to fix"
}
puts "input fix: $fixed port buffers fixed"
