Whole sign-off runs of the partition
====================================

Both runs were ``signoff run signoff/eqm_port.toml -j 8 --record`` on the layout that ``make
final-port views-port`` had written, with the RTL frozen at commit ``bbf3831``.

First run
---------

The first run (main at ``d8ec510``, the layout of run port-9) took 21 minutes and failed five checks.
None of them was a timing or layout miss.

.. code-block:: text

   FAIL  structure    3 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_15_0
           fail unread_input: 20 unread inputs not listed ...: reg_wdata[12], reg_wdata[13], ...
           fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 102413 crossings with no [[crossing]] entry ...
   FAIL  equiv        3 of 5 items passed
   FAIL  rtl          3 of 5 items passed
   FAIL  sdc          18 of 22 items passed
           fail input_delay/func: ... xoff_calendar[0] ... and 62 more: [-0.05628, 1.024] ns against
           the mean clock arrival at SS (min at most 0.02, max at least 1.1)

The configuration had no entries for the scan latch, the unread upper register data bits, the
crossings or the scan stitched in the layout, so these were added with their reasons. The sdc check
compared the link-side ports with the mean register arrival, but the constraints count them from
the link clock pins, as the top times them from its own clock ports. Their budgets now say so
(``against = "pin"``).

One fault was real. Synthesis had given the constant 0 that the RTL drives onto the tied scan
outputs to a flop's data input, and the net kept the name ``scan_out[0]`` after the scan stitch had
moved the port to the chain's last buffer. The DEF was legal, but a netlist written from it named
the Verilog net after the port, so the port had two drivers and the tie net no parasitics. The
final stage now renames every net that carries a port's name without reaching that port
(commit ``41b0a6d``).

Second run
----------

The second run (main at ``10e217f``, the layout rebuilt at ``41b0a6d``) took 24 minutes and passed.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  equiv        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eqm_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Second run
   * - setup slack, func (SS, TT, FF)
     - +0.7, +60.5, +89.6 ps
   * - hold slack, func (SS, TT, FF)
     - +34.3, +17.4, +5.7 ps
   * - setup slack, shift (SS)
     - +4,635.7 ps
   * - core_clk mean register arrival (SS, TT, FF)
     - 218.4, 167.6, 140.3 ps
   * - clock skew, clock-pin slew
     - 25.4 ps, 36.6 ps
   * - cells: synthesized, placed
     - 58,797 and 74,616
   * - cell area, utilization of the core
     - 11,181.8 um2, 66.9%
   * - die
     - 131.922 x 131.760 um (core 129.762 x 129.6 um)
   * - power (workload run), static IR drop
     - 9.51 mW, 0.33% (2.3 mV)
   * - coverage, lines and branches
     - 99.57% and 98.70%
   * - mutants caught, all and control
     - 27 of 30 (90%) and 16 of 20 (80%)

What the run leaves out, by its own notes: the kit has no antenna rules; LVS traced metal and vias
to the cells' pins without extracting devices; the deck ran on 40 of the die's 196 windows, and
18,185 markers in 10 rules that stock blocks also break were not judged; the crossings check judges
structure only and took the raw link resets' test-mode path on its reason; the rtl check rests 136
of 42,026 compare points (the channels' count_left bits) on 20,000 random cycles; the IR drop is
static with ideal supplies at the partition's M6 pins. The setup margin at SS is 0.7 ps, on
``rd_rdata`` into ``u_read_issue.returned_data``.
