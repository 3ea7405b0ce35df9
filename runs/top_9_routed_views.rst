Top to GDS on the routed partition's first views
================================================

Run top-9 takes the top from synthesis to GDS on the first views of the routed partition (written
at 03:28 from the partition's routed layout, copied aside so that no rewrite could land in the
middle of a run), with main at commit 7e6e19d and RTL commits 4737c70 and 8f5400c. The layout ran
at 4 threads in a scratch folder (``make final-top`` with ``TOP_WORK`` and ``TOP_PORT_VIEWS`` set).
Synthesis with the partition's slow view gave 32,930 cells. The flow took 11 minutes from the
netlist to the GDS.

Clock trees
-----------

The routed view gives the partition's core_clk pin 2.5 fF and an insertion delay of 230 ps at SS
(its ``max_clock_tree_path``). The tree builder balances the partitions by it. It put their pins at
198.6 to 220.4 ps, so that their registers see core_clk at about 429 to 450 ps, against a mean of
432.6 ps at the top's 4,741 core_clk registers (the flow's SS estimate after the tree). An earlier
layout of this run hung the partitions on the tree by script instead, with the memories. Their aim
of 20 ps lay below the root buffer, and the wires that the script added to the upper levels made
the memories arrive between 199 and 480 ps, so the partitions went back to the tree builder.

============================  ==============================
core_clk arrival, SS          After the tree (flow estimate)
============================  ==============================
top registers, mean           432.6 ps
memory clock pins             365.5 to 506.7 ps
partition clock pins          198.6 to 220.4 ps
partition registers           about 429 to 450 ps
============================  ==============================

The link clocks reach the partitions 4.4 ps (ilk_tx_clk) and 4.9 ps (ilk_rx_clk) after their ports,
over 1 um of wire, which is the top's whole share of their insertion. dn_clk had 220.0 to 227.8 ps
and cfg_clk 201.0 to 202.5 ps.

Routing and ECO
---------------

Detailed routing ended with no violation and no antenna fault. The routed ECO (the router's
repair on extracted wires, two rounds kept) took hold from +0.8 to +15.2 ps and left no pin over a
limit by the router's reckoning. Setup stayed at -244.9 ps on the four raw TX resets into the
partitions (``ilk_tx_rst_nN`` to ``u_portN/ilk_tx_rst_n``), which the top bounds with a maximum
delay of one core period. The view gives that pin a setup arc against core_clk of 1,272 to
1,437 ps, a path inside the partition that the top can't shorten.

Sign-off
--------

``signoff run signoff/eqm_top.toml --only slack,clocks,electrical --out build/top_pnr/so_1 -j 4``
ran on this layout, but with the partition's final views of 04:15, which the product path held by
then. Their reset arc is 924 to 1,063 ps, and the reset paths met by 129.3 ps.

===============================  ============================================================
Item                             Result
===============================  ============================================================
setup, func, SS                  -17.4 ps, u_port0/lk_addr[8] to u_link_bank1 addr_in[4],
                                 10 ends, TNS -44.2 ps
setup, func, TT and FF           met
hold, func, all corners          met
hold, shift, SS / TT / FF        -19.3 / -21.6 / -24.3 ps, cell_data into the ingress,
                                 47 / 87 / 217 ends
slew, SS                         2 pins at 329.8 and 328.8 ps against 320 ps
port buffers                     1,559 ports with no buffer
clocks                           22 of 22 items passed: core_clk mean arrival 392.0 ps (SS),
                                 skew 34.9 ps, clock-pin slew 28.4 ps (TT), port registers
                                 within 13.9 ps of their mean
===============================  ============================================================

The memory clock pins here had a buffer beside the tree net's driver, which left 188 ps of slew at
the link bank's clock pin at SS behind the long wire. The shift-mode hold misses are input ports
whose minimum delay is 0 in shift and 60 ps in functional mode, which the flow's functional repair
did not see. The ports without buffers are the 1,324 link data and reset ports that run straight into the
partitions (their nets are kept from repair, because a buffer could only stand west of the
partition), and 235 dn_in ports whose input buffers the repairs had removed.

Unchecked
---------

The sign-off took 38 minutes, most of them in the clocks check (2,265 s). Its clock figures
count only the top's own registers, so the balance against the partitions' registers stands on
the flow's estimate above. drc, lvs and the other groups were not run, and the partition's GDS in the merge
is that of 03:28.
