port-6 to port-8: the routed partition
======================================

These runs take the partition from its synthesized netlist to GDS with the stock flow stages and
the router: floorplan, scan swap, placement, scan stitch, clock tree, repair after the tree,
global route, detailed route with antenna repair, fill, final report and GDS. Port-6 and port-7
ran on main at 06bbde8 (58,522 cells), port-8 on main at 8f5400c (58,630 cells, 13,884
registers), all at 8 threads. Port-8 is what ``make final-port views-port`` builds. Every slack
figure below is the sign-off's (``signoff run signoff/eqm_port.toml --only slack,clocks,electrical``), which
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
whose ends changed, mends antennas and fills the rows again. The rounds, all in the Makefile's
``final-port`` recipe:

=====  =====  =================  ======  ========================================================
Round  Mode   Corners            Repair  Why
=====  =====  =================  ======  ========================================================
1      func   slow and fast      both    setup and hold as the sign-off's func reads them
2      shift  slow and fast      hold    crossings, raw resets and the link inputs, whose tester
                                         skew (-60 ps) is larger than in func (+20 ps)
3      func   slow and fast      setup   setup again, with every hold cell kept
=====  =====  =================  ======  ========================================================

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
  and a shift margin of 25 ps took the hold cells to 10.8% of the area. Both were dropped. With both
  corners in one session, the link inputs' hold read up to 12 ps better than at the fast corner
  alone, so the shift round gives the link inputs and raw resets alone 15 ps more margin.

The last lines of port-8's rounds and final report (the router's timing, in ps)::

    eco func  after  slow  setup     2.14  hold    27.00
    eco func  after  fast  setup    92.62  hold     1.28
    eco shift after  slow  setup    22.46  hold    34.64
    eco shift after  fast  setup   584.23  hold    10.50
    final slow  setup     2.81  hold    25.69
    final fast  setup    88.12  hold     2.35
    final cells 11007.5 um2  hold 6.6%  SLVT 4.8%

Results
-------

================================  =========================  =========================  ====================
Sign-off item                     port-6 (stock tree)        port-7 (SLVT tree, ECO)    port-8 (final-port)
================================  =========================  =========================  ====================
setup, func, SS                   +6.4 ps                    -14.7 ps (7 endpoints)     +3.9 ps
hold, func, FF                    -13.2 ps                   +9.9 ps                    +3.6 ps
hold and removal, shift           -206.9 ps (SS)             +8.6 ps (FF)               +3.6 ps (FF)
electrical                        failed (``scan_out[13]``)  passed                     passed
clocks                            not run                    passed, 22 of 22           passed, 22 of 22
cell area                         11,144 um2                 10,988 um2                 11,008 um2
hold buffers                      7.2%                       6.5%                       6.6% (9,029 cells)
SLVT                              4.4%                       5.7%                       4.8%
================================  =========================  =========================  ====================

Port-8's two tightest checks lie on the same paths, ``rd_rdata`` into
``u_read_issue.returned_data``: setup +3.9 ps at SS against the 889 ps input budget, and hold
+3.6 ps at FF against a minimum delay of 0 from the mean clock arrival, in both modes. The worst
register-to-register hold in the sign-off's reports is +16.2 ps, which covers the 4 to 6 ps that
flat timing takes off inside a block.

Port-8's hold buffers and SLVT share come from ``make check-cells`` (6.58% at each corner against
8%, SLVT 4.8% of the area against 35%). ``make scan-sim-port`` shifts all 16 chains of the final
netlist (442 to 896 flops each, 13,876 in all) and passes.

What went unchecked
-------------------

The kit has one set of extraction rules, so the three SPEF files of ``final-port`` carry the same
wires and the corners differ by their libraries alone. The rounds time with the router, which
reads a few ps away from the sign-off on the port paths, so the margins (15 ps of setup, 10 ps of hold) are
set by these runs and not derived. Flat timing across the hierarchy, which reads hold inside the
block 4 to 6 ps worse, was not run here.

The layout checks of the sign-off on port-8 (``--only placement,grid,routing,antenna,drc,lvs``)
passed: the kit's deck ran 258 rules with no marker, no net is open or shorted among 75,574 signal
nets, and the GDS holds every wire and cell of the database. Antenna is not applicable, because
the kit has no antenna rules. Power and IR drop were not run.

In func, the raw TX link reset reaches 122 core endpoints (the channels' clock gate enables,
``drain`` and others) through the test-mode bypass of ``u_tx_reset_core``. Synthesis mapped that
multiplexer into an OA222x2 (``_061825_``) with a redundant term that holds the raw reset, so
case analysis on ``test_mode`` does not cut it. The path meets its one-period bound by 41.8 ps at
SS, but it gives the partition's view a 0.9 to 1.1 ns arc from ``ilk_tx_rst_n`` to core_clk, and
about 330 ps of its delay are hold buffers at the pin.
