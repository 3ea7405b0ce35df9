# Input port buffers at their pins, before the placement's repair
# The global placer puts each port's buffer between the pin and its loads, so the pin drove up to
# 18 fF of wire. The partition's timing view models the slew of that wire more gently than flat
# timing of the layout does, and its setup arcs then came out up to 7 ps short at an 80 ps input
# transition. With the buffer at the pin, the pin sees the buffer's input and a short stub, and
# the repair that follows buffers the wire beyond it. The timing-driven placement may have swapped
# a port's buffer for another buffer or an inverter: the one cell that the pin drives moves. Clock
# ports keep their own tree. The pin's net is kept from repair, so that no later step buffers it
# again or takes the buffer out, and the detailed placement's hook then fixes the buffer where it
# was legalized (eqm_port_input_fix.tcl).

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set unbuffered {}
set clocks {core_clk ilk_tx_clk ilk_rx_clk}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getName] in $clocks} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1
        || ![regexp {^(BUF|INV)} [[[set inst [[lindex $iterms 0] getInst]] getMaster] getName]]} {
        lappend unbuffered [$bterm getName]
        continue
    }
    set master [$inst getMaster]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
}
if {$moved == 0} {
    error "input buffers: no port buffer found"
}
puts "input buffers: $moved moved to their pins, [llength $unbuffered] inputs without a port buffer: $unbuffered"
