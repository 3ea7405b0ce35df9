# eqm_top before the clock tree: clock wire values, memories off the tree

# Clock nets are routed on M5 and above, which has about 19 ohm/um against the platform's
# estimate of 51, so the tree builder would otherwise size for far slower wires.
set_wire_rc -clock -layer M5

# Memories
# The tree builder puts macros on a tree of their own and clocked the memories well ahead of the
# registers. Their clock pins leave core_clk here and join the register tree once it is built. The
# partitions stay, and the tree builder balances them by the insertion delay of their views.
set ::eqm_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "core_clk"} {
            error "eqm_top pre-CTS: [$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
        }
        lappend ::eqm_memory_clocks $iterm
        $iterm disconnect
    }
}

# Sixteen memories with one clock pin and two register files with a read and a write clock
if {[llength $::eqm_memory_clocks] != 20} {
    error "eqm_top pre-CTS: [llength $::eqm_memory_clocks] memory clock pins, not 20"
}
puts "eqm_top pre-CTS: [llength $::eqm_memory_clocks] memory clock pins taken off core_clk"
