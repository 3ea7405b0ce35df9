Final top layout on the partition's final views
===============================================

Run top-11 repeats run top-10 on the partition's final views and GDS (written at 05:32 from main
14376f3, RTL bbf3831), read where the product targets read them: ``make final-top THREADS=8
TOP_PORT_LIB=build/eqm_port/views/eqm_port_SS.lib`` on main at commit 76065f4. The layout in
``build/eqm_top/final`` is this run's. It took 20.3 minutes from synthesis to GDS.

Synthesis gave 33,041 cells and 6,030 registers. The final layout holds 52,554 cells (6,379 um2)
besides the macros, fillers and taps, of which 4,156 are hold buffers (292 um2).

Layout figures
--------------

================================  =====================================================
Step                              Result (the flow's own timing, SS unless named)
================================  =====================================================
placement, after repair           setup +67.3 ps, hold +25.9 ps
tree and post-tree repair         setup +40.2 ps, hold +15.0 ps
core_clk, top registers' mean     568.3 ps
core_clk, memory clock pins       540.3 to 621.0 ps
core_clk, partition clock pins    323.6 to 328.9 ps
cfg_clk, dn_clk                   269.8 to 308.8 ps, 286.5 to 293.6 ps
link clocks at the partitions     4.5 and 4.6 ps after their ports
global route                      628 tracks over the derated capacity, all on edges
                                  with free tracks
detailed route                    0 violations
routed, before the ECO            setup -30.5 ps, hold +5.1 ps, 8 pins over a limit
after the ECO                     setup +5.2 ps, hold +15.0 ps, no pin over a limit
================================  =====================================================

The ECO's shift round repaired hold from -27.9 to +15.0 ps. That session keeps the functional
exceptions beside the shift delays and reads a setup of -2,310 ps, which it does not repair. The
functional round after it left setup at +5.2 ps.

With the partition's own core_clk insertion of 176 to 242 ps at SS, its registers see the clock at
about 500 to 571 ps, so core_clk stays under 600 ps to the partitions' registers and to all memory
pins but two (u_data_bank2 at 621.0 ps, u_tail_ram at 617.0 ps), in the flow's late-derated
estimate.

Sign-off
--------

``signoff run signoff/eqm_top.toml --only slack,electrical --out build/top_pnr/so_4 -j 4`` ran on
this layout and failed both checks (slack 44 of 45 items, electrical 8 of 13) in 19.5 minutes.

===============================  ============================================================
Item                             Result
===============================  ============================================================
setup, func, SS                  -23.0 ps, u_data_bank1 read data to u_port2/rd_rdata, three
                                 ends (-23.0, -8.1 and -1.6 ps)
setup, func, TT and FF           met
hold, func and shift, every      met, worst +9.0 ps
corner
slew, SS and TT, both modes      1 pin: clkbuf_memory_u_data_bank1_u_macro/A, 334.0 ps at
                                 SS and 322.5 ps at TT against 320 ps
port buffers                     1,728 ports with no buffer
===============================  ============================================================

Both misses sit on u_data_bank1. Its clock runs through two buffers, and the second one's input
sees the slow edge of the long wire from the first, which the flow's repair had priced under the
limit. Behind that edge the second buffer takes 209.7 ps, the memory's clock arrives at 611.2 ps
at SS, and its read data reaches the partition late, whose input window is narrow. The next step would be a stronger first buffer, or a third one midway on that wire.

Open
----

- 404 dn_in ports meet an AND2 that the repair built in place of their input buffer (cells named
  ``remap*``), against 30 in run top-10. The setting that keeps port buffers does not stop that
  rebuild, and no layout with the rebuild turned off was run.
- The 1,324 link ports run straight into the partitions, with no rows for a buffer between.
- The clocks check was not run on this layout. It passed 22 of 22 on run top-9's layout.
