port-6 to port-9: the routed partition
======================================

These runs take the partition from its synthesized netlist to GDS with the stock flow stages and
the router: floorplan, scan swap, placement, scan stitch, clock tree, repair after the tree,
global route, detailed route with antenna repair, fill, final report and GDS. Port-6 and port-7
ran on main at 06bbde8 (58,522 cells), port-8 on main at 8f5400c (58,630 cells, 13,884
registers) and port-9 on main at bbf3831 (58,797 cells), all at 8 threads. Port-9 is what
``make final-port views-port`` builds at 14376f3. Every slack figure below is the sign-off's (``signoff run signoff/eqm_port.toml --only slack,clocks,electrical``), which
extracts the layout afresh and times each mode and corner in a session of its own.

Clock tree
----------

Port-6 built the stock tree. Its core_clk tree had 910 buffers in seven levels and a latency of
324 to 346 ps at the tree step, which leaves the top too little of the 600 ps that core_clk may
take from the top's pin to the partition's flops. Two settings brought it down:

- the flow estimates clock wires at the platform's 51 ohm/um, while the tree is routed on M5 at
  19 ohm/um, so ``flow/scripts/eqm_port_rc.tcl`` sets ``set_wire_rc -clock -layer M5`` on top of the
  platform's values, and
- the tree is built from SLVT buffers (BUFx16f, BUFx12f, BUFx8 and BUFx4f), set in
  ``CTS_BUF_LIST``. They are 0.8% of the cell area.

=================================  ===============  ===============
core_clk at the tree step (SS)     port-6           port-8
=================================  ===============  ===============
latency, first to last register    324.4-346.0 ps   225.0-250.3 ps
skew                               21.7 ps          25.3 ps
largest slew at a register         45.6 ps          45.2 ps
=================================  ===============  ===============

The sign-off's clocks check on port-8 passed all 22 items:

==========================================  ========  ========  ========
Mean register arrival (clocks check)        SS        TT        FF
==========================================  ========  ========  ========
core_clk                                    218.9 ps  168.3 ps  141.2 ps
ilk_tx_clk                                  103.9 ps  81.0 ps   69.1 ps
ilk_rx_clk                                  76.5 ps   59.0 ps   49.8 ps
==========================================  ========  ========  ========

Skew is 28.6 ps, the largest clock-pin slew 34.8 ps at TT against the kit's 60 ps, and the worst
core port register stands 10.1 ps from the mean (the bar is 55.6 ps). These arrivals include the
SDC's BUFx2 driver on the clock pin. The views, which leave that driver to the top, give a mean
core_clk insertion of 206.2 ps at SS, 159.3 ps at TT and 134.5 ps at FF.

Routing
-------

Global routing ends with 43 tracks of overflow on 43 gcell edges and no edge short of tracks. The
detailed route, every ECO round after it and the antenna checks finish with no violation. Routing
uses M2 to M6, and the outline and pins are those of port-4.

The ECO
-------

The stock flow repairs one mode, and it times the ports against the register that was nearest
the mean clock arrival when the tree was built. Port-6, routed with no ECO, failed the sign-off
on three things:

- hold in func at every corner, worst -13.2 ps at FF, on ``rd_rdata`` into
  ``u_read_issue.returned_data``,
- hold and removal in shift, worst -206.9 ps at SS, from the raw TX link reset to the core-side
  reset synchronizer and into the non-scan first stages of the synchronizers, because shift runs
  every clock in phase and so times the crossings that func excludes, and
- ``scan_out[13]``, which the scan stitch took from a register's functional net with no buffer
  of its own.

``flow/scripts/eqm_port_eco.tcl`` repairs the routed design in the flow's variant ``eco`` and the
final report, fill and GDS then run there. Each round reads the wires by extraction before the
constraints, so that the port budgets take the mean clock arrival that these wires give. It
buffers outputs driven straight from logic, repairs, places the changed cells, routes the nets
whose ends changed, mends antennas and fills the rows again. The rounds of port-9, all in the Makefile's ``final-port`` recipe:

=====  =====  =================  ======  ========================================================
Round  Mode   Corners            Repair  Why
=====  =====  =================  ======  ========================================================
1      func   slow and fast      both    setup and hold as the sign-off's func reads them
2      shift  slow and fast      hold    crossings, raw resets and the link inputs, whose tester
                                         skew (-60 ps) is larger than in func (+20 ps), to a
                                         margin of 5 ps
3      func   slow and fast      setup   setup again, with every hold cell kept
4      func   slow               report  each core input register's setup slack at SS
5      func   fast               pad     an LVT buffer before each core input register that has
                                         under 10 ps of hold at FF and over 25 ps of setup at SS
=====  =====  =================  ======  ========================================================

Port-8 ran rounds 1 to 3 only, with a shift margin of 10 ps.

Getting there took several tries, each judged by the sign-off:

- Shift's hold repair padded the raw TX reset until its func path to ``drain`` missed the one-period
  bound of the crossings by 382 ps. The shift round therefore keeps the func bounds (the
  crossings' ``set_max_delay 1111 -ignore_clock_latency`` and the raw resets' arrival of 0 ps), so
  that its hold repair leaves them met.
- A func round after shift took out, as buffers that do not pay, the hold cells that only shift
  needs, since func checks no hold on crossings. The cells that the shift round adds are now
  marked dont_touch, and the last func round repairs setup with every hold cell kept.
- Shift padded the core input ports as well, whose hold budgets are the same in both modes, and
  cost func setup on ``rd_rdata``. The shift round now leaves the core ports to the func rounds.
- A hold repair at the fast corner alone added 3,050 hold cells and broke setup at SS by 270 ps,
  and a shift margin of 25 ps took the hold cells to 10.8% of the area. Both were dropped.
- On port-9's RTL the rounds left ``rd_rdata`` 1 ps short of hold at FF or 15 to 19 ps short of
  setup at SS, whichever way they leaned. The router's extraction, held in the session, read
  these port paths about 30 ps faster than the same extraction written to SPEF and read back,
  which is how the sign-off reads its own. Every round now reads the wires back from SPEF, and
  the core input registers get their last hold cells from rounds 4 and 5, where each corner has
  its own mean clock arrival.

The last lines of port-9's rounds and final report (the router's timing, in ps; the shift
round's setup figure counts the bounds it adds, on paths that the sign-off's shift times at
10 ns)::

    eco func  after  slow  setup    12.05  hold    16.30
    eco func  after  fast  setup    92.21  hold     0.56
    eco shift after  slow  setup  -248.28  hold    37.48
    eco shift after  fast  setup   454.52  hold    14.34
    eco func core input registers to pad: 85
    eco func  after  fast  setup    90.76  hold     3.33
    final slow  setup     4.72  hold    32.54
    final fast  setup    90.01  hold     2.89
    final cells 11181.4 um2  hold 7.6%  SLVT 5.8%

Results
-------

======================  ===================  ===================  ===================  ===================
Sign-off item           port-6 (stock tree)  port-7 (SLVT, ECO)   port-8 (3 rounds)    port-9 (5 rounds)
======================  ===================  ===================  ===================  ===================
setup, func, SS         +6.4 ps              -14.7 ps             +3.9 ps              +0.7 ps
hold, func, FF          -13.2 ps             +9.9 ps              +3.6 ps              +5.7 ps
hold and removal,       -206.9 ps (SS)       +8.6 ps (FF)         +3.6 ps (FF)         +5.7 ps (FF)
shift
electrical              failed               passed               passed               passed
                        (``scan_out[13]``)
clocks                  not run              passed, 22 of 22     passed, 22 of 22     not run
cell area               11,144 um2           10,988 um2           11,008 um2           11,182 um2
hold buffers            7.2%                 6.5%                 6.6%                 7.55%
SLVT                    4.4%                 5.7%                 4.8%                 5.8%
======================  ===================  ===================  ===================  ===================

The tightest checks lie on the same paths in both builds, ``rd_rdata`` into
``u_read_issue.returned_data``: setup at SS against the 889 ps input budget, and hold at FF
against a minimum delay of 0 from the mean clock arrival, in both modes. Port-9 meets setup
there by 0.7 ps. On port-8 the worst register-to-register hold in the sign-off's reports is
+16.2 ps, which covers the 4 to 6 ps that flat timing takes off inside a block.

The hold buffers and SLVT shares of port-8 and port-9 come from ``make check-cells`` (port-9:
10,377 hold buffers, 7.55% at each corner against 8%, SLVT 5.8% of the area against 35%).
``make scan-sim-port`` shifts all 16 chains of either final netlist (442 to 896 flops each,
13,876 in all) and passes. The router reports no violation after detailed routing or any ECO
round, and port-9's global route ends with 52 tracks of overflow.

What went unchecked
-------------------

The kit has one set of extraction rules, so the three SPEF files of ``final-port`` carry the same
wires and the corners differ by their libraries alone. The rounds time with the router, which
reads a few ps away from the sign-off on the port paths, so the margins (15 ps of setup, 10 ps of
hold, 5 ps in shift, and the 25 ps of setup that a padded register must have) are set by these
runs and not derived. Flat timing across the hierarchy, which reads hold inside the
block 4 to 6 ps worse, was not run here.

Port-9 was judged by the sign-off's slack and electrical checks alone. Its clock tree settings
are those of port-7 and port-8, whose clocks checks passed, and its tree step reads 224.1 to
246.0 ps of core_clk latency at SS with 21.9 ps of skew. The layout checks of the sign-off on
port-8 (``--only placement,grid,routing,antenna,drc,lvs``)
passed: the kit's deck ran 258 rules with no marker, no net is open or shorted among 75,574 signal
nets, and the GDS holds every wire and cell of the database. Antenna is not applicable, because
the kit has no antenna rules. Power and IR drop were not run.

In port-8's func, the raw TX link reset reached 122 core endpoints (the channels' clock gate
enables, ``drain`` and others) through the test-mode bypass of ``u_tx_reset_core``. Synthesis had
mapped that multiplexer into an OA222x2 (``_061825_``) with a redundant term that holds the raw
reset, so case analysis on ``test_mode`` did not cut it, and the partition's view gave
``ilk_tx_rst_n`` a 0.9 to 1.1 ns arc against core_clk. The RTL of port-9 makes the override a
kit AND gate of its own, and the raw link resets now reach only their synchronizers.
