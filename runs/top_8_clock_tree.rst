Top clock tree and routing on stand-in views
============================================

Run top-8 is a series of layouts that took the top past placement for the first time: clock trees,
the repair behind them, global and detailed routing, the timing ECO and the final stages. They ran
at 4 threads in scratch folders, on main from commit 06bbde8 to 7e6e19d, with the partition's placed
views of run port-5 and later with its first routed views. Every figure below is the flow's own
timing (SS unless named, estimated or extracted by the router), not the sign-off's.

Stand-in views
--------------

The placed partition has ideal clocks, so its view gives the core_clk pin the load of every flop
clock pin behind it, 1,874.9 fF. The tree builder drove that load from the top and came out with
717.2 to 768.6 ps of insertion, a slew of 1,376.5 ps at a register and a depth of 37 cells. A routed
partition shows one tree buffer at that pin, so the layouts after the first used a copy of the
placed views with 2 fF on core_clk, ilk_tx_clk and ilk_rx_clk, and an insertion delay of 0. With it
the top's own registers got 213.5 to 249.8 ps and a skew of 36.3 ps.

Scan enable into the asynchronous clocks
----------------------------------------

The layout flow leaves scan_en open so that repair sees the shift paths. Its input delay is on
core_clk, so its paths into the flops of dn_clk and of the link clocks were timed as crossings
with a window of 1 ps. The repair behind the first trees ended at -1,051.8 ps and then -477.6 ps
with 1,090 failing ends, nearly all of them SE pins of the pass-through stages. Such a path is no
crossing, because the enable only moves in shift mode, where every clock port carries the one
tester clock. The functional constraints now cut these paths where EQM_SCAN_FREE is set, which
the sign-off never sets (commit 0fd9b81). The next tree's repair ended at -49.5 ps, with a TNS of
-139.0 ps on ten ends, mostly scan outputs of the partitions.

Memories on the register tree
-----------------------------

The memories' clock pins are taken off core_clk before the tree and joined to it afterwards. Hung
on the nearest leaf, some memories stood 113 to 120 um from the leaf's driver, because their pins
face the bank channel, where few registers stand, and were clocked up to 85 ps after the
registers. The flow now gives each memory a buffer of its own beside the driver of a tree net and
tries the nets whose arrival and distance come nearest the registers' mean, measuring each. With
the partitions also hung this way, their aim (the registers' mean less the view's 230 ps) lay
below the root buffer, and the loads that the script piled on the upper levels delayed the whole
tree. The partitions were therefore left to the tree builder, which balances them by their views'
insertion.

Global and detailed routing
---------------------------

With the 2 fF stand-in, global routing ended with 110 tracks over the derated capacity, all on
edges that still had free tracks, against 4,285 in run top-6. Detailed routing ended with 0
violations after the fourth optimization pass and found no antenna violation, about 10 minutes
after the tree at 4 threads.

=====================  ===========================  ===========================
Global route           SS                           FF
=====================  ===========================  ===========================
setup, func            -127.9 ps, TNS -3,364.9 ps   +170.0 ps
hold, func             +15.2 ps                     -18.6 ps, TNS -172.8 ps
hold, shift            -30.7 ps, TNS -4,876.7 ps    not run
=====================  ===========================  ===========================

The worst setup path ran from a read select register to the partition's rd_rdata. The shift-mode
hold misses are at input ports (axi_araddr, cell_data) and between pass-through flops, which the
flow's functional repair does not see.

Unchecked
---------

None of these layouts went to the sign-off. The stand-in views leave the partitions' insertion out,
so the balance between the levels was not judged here.
