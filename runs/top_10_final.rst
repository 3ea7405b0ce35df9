Final top layout on the partition's views from commit bbf3831
==============================================================

Run top-10 is the product layout: ``make final-top`` at 8 threads on main at commit 17388c8,
with the RTL of bbf3831 (each reset synchronizer's test-mode override a gate of its own)
and the partition's views and GDS from the same commit, as written at 05:04 and 05:08. These were
copied aside for the run (``TOP_PORT_VIEWS`` and ``TOP_PORT_GDS``), because the partition was still
being rebuilt around them. The run took 22.6 minutes from synthesis to GDS.

Synthesis with the partition's slow view gave 33,045 cells and 6,030 registers. The final layout
holds 52,288 cells (6,384 um2) besides the 18 memories, the four partitions, fillers and taps, of
which 3,806 are hold buffers (262 um2).

Placement
---------

After the flow's post-placement repair every functional path met at SS (+57.9 ps), and hold met by
24.8 ps. The path from ``cfg_rst_n`` to ``axi_wready`` that failed run top-7 by 316.2 ps no longer
exists (``report_checks`` finds none, since commit 06bbde8), and the worst path into ``axi_wready``
now starts at its own register and meets by 761.5 ps. ``scan_out[44]``, 4.0 ps short in top-7,
meets by 71.4 ps.

Clock trees
-----------

The tree builder balanced the partitions by their view's insertion (226.6 to 246.0 ps at SS in
the view's ``max_clock_tree_path`` table), and the memories were hung on the tree by
the post-tree script. Figures are the flow's SS estimate after the tree, with the late derate.

============================  ===================
core_clk arrival, SS          After the tree
============================  ===================
top registers, mean           569.1 ps
memory clock pins             555.1 to 598.9 ps
partition clock pins          318.2 to 326.0 ps
============================  ===================

With the partition's own insertion of 176 to 242 ps at SS (min to max over its registers, as its
run record gives it), the partitions' registers see core_clk at about 494 to 568 ps. The top's
share of the link clocks is the 1 um of wire from the port to the partition's pin, 4.4 to 4.9 ps in
run top-9. cfg_clk reached its registers at 279.9 to 286.0 ps and dn_clk at 304.8 to 309.4 ps, by
the tree builder's own estimate.

Routing and ECO
---------------

Global routing ended with 89 tracks over the derated capacity, all on edges with free tracks, and
detailed routing with no violation. The ECO ran the routed repair three times: functional mode,
shift mode for the inputs' hold, and functional mode again.

=========================  ======================  =====================
Flow's extracted timing    Before the ECO          After the ECO
=========================  ======================  =====================
setup, func                -0.7 ps                 +7.1 ps
hold, func                 +3.5 ps                 +15.0 ps
hold, shift                -22.7 ps                +15.0 ps
pins over a limit          10                      0
=========================  ======================  =====================

Sign-off
--------

``signoff run signoff/eqm_top.toml --only slack,electrical --out build/top_pnr/so_2 -j 4`` ran on
this layout, timed with the partition's final views of 05:33, which had replaced those of the run
by then (same LEF, new Liberty). It took 14 minutes.

===============================  ============================================================
Item                             Result
===============================  ============================================================
setup, func, SS                  -3.3 ps, u_data_bank6 rd_out[37] to u_port1/rd_rdata[37],
                                 the only end that misses
setup, func, TT and FF           met
setup, shift                     met
hold, func and shift, every      met, worst +14.5 ps
corner
slew, capacitance                met
port buffers                     1,354 ports with no buffer
===============================  ============================================================

The one setup miss is a memory's read data into the partition, whose input window the partition
keeps narrow (its own sign-off met it by 0.7 ps). The ports without buffers are the 1,324 link
ports that run straight into the partitions, as in run top-9, and 30 dn_in ports. The setting
that keeps port buffers held the other 514 dn_in buffers, but behind these 30 the repair rebuilt
the logic and left an AND2 on the port's net in place of the buffer (cells named ``remap*``).

Unchecked
---------

The clocks check ran apart (``--out build/top_pnr/so_3``, see below), and drc, lvs and the other
groups were not run. The GDS holds the partition's GDS of 05:08, not the final one of 05:32.
