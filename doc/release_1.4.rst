=========================
Ruian-EQM release 1.4
=========================

Release 1.4 is commit ``6abacd8``. It is release 1.3 (``7cd2e1b``) with one fault of the
partition's RTL repaired, a new layout of both levels, delay buffers for the top's memories that
are early at SS, and the partition's input port buffers at their pins. Releases 1.0 to 1.3 keep
their tags, and release 1.4 is tagged v1.4.

What changed
============

RTL
---

* A TX reset could send one closing burst before the link side's idle lines (review case R4-5,
  ``15697b8``). The FIFO's read side enters its reset through the write side's reset bridge, which
  clears without a clock edge, and the link output's closing state started on that reset as well as
  on the link side's own, which arrives through its synchronizer up to two link edges later. Only
  the link side's own reset now starts the closing state; the read side's reset still holds the
  output idle. After a TX reset the receiver now sees, in this order, idle lines while the link side
  is in reset, then one closing burst for each channel that it has open, then idle lines until both
  sides of the FIFO run, with the clock running or stopped through the reset.

Tests and checks
----------------

* The reset bench's run tx_reset_order (part of ``make reset-bench`` and so of CI): 56 TX resets
  5 ps after a link edge at 14 core phases on each link with a burst on the wire, 12 resets met with
  the link clock stopped, and 8 overlapping a core reset or a second TX reset. The link monitor
  fails a closing burst that comes before the 4th link edge after a TX reset ends. On release 1.3's
  RTL it fails 16 of 56 edge trials, 12 of 12 stopped clock trials and 1 of 8 overlaps; the reset
  bench's self-test runs that RTL line as tests/cases/closing_on_read_hold.patch.
* The interface's table of the first XOFF calendar edge after a reset is corrected (5 to 8 with the
  receive clock running; 4 to 7 after a core reset alone met with it stopped; 5 to 7 after a receive
  reset met so or a clock not run since power-up).

Flow
----

* The top's post-CTS step gives a memory more than 30 ps before the registers' mean clock arrival
  at SS delay buffers at its clock pin, as one early at FF already got (``cfbc0d8``). core_clk's skew
  in the top at SS is 68.6 ps against 80 ps.
* The partition's flow moves the one buffer or inverter that each input pin drives to the pin before
  the placement's repair, keeps the pin's net from repair and fixes the cell after detailed placement
  (``6abacd8``). A buffered input pin now loads at most 1.15 fF (SS view), and the partition's timing
  views agree with flat timing of its layout within 3.7 ps at every table point checked, where 30
  setup points were up to 7.2 ps optimistic before.

Sign-off
========

A clean clone of ``6abacd8`` with an empty build folder ran ``make signoff``: it built both levels
and was stopped in the partition's sign-off run, then ran again in the same clone and build in
7,152 s, with the layouts up to date by their content digests. It gave SIGNOFF PASS at the
partition (27 checks) and at the top (29 checks), and every own check passed. On that build,
``signoff run --release`` gave SIGNOFF PASS at the partition (28 checks, 6,455 s on 3 cores) and at
the top (30 checks with the levels check, 3,722 s on 12 cores). The lock check passed 3 of 3 and the
record check 21 of 21 figures at each level. The run record "Release 1.4" gives the verdict lines.

Figures
=======

All 1.4 figures come from the release build (runs port-27 and top-33). Paths through the memories
rest on their typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification
     - Release 1.3
     - Release 1.4
   * - Link rate, 256-byte packets
     - 98.5 Gb/s
     - 98.509 Gb/s
     - 98.509 Gb/s
   * - Decision to first data, uncontended
     - at most 8 cycles
     - 7 cycles
     - 7 cycles
   * - Setup at SS, hold at FF, partition
     - met
     - +31.9 ps, +14.2 ps
     - +24.0 ps, +12.9 ps
   * - Setup at SS, hold at FF, top
     - met
     - +75.3 ps, +13.9 ps
     - +72.0 ps, +12.7 ps
   * - Flat timing, func setup at SS and hold at FF
     - met
     - +71.4 ps, +13.9 ps
     - +46.7 ps, +12.7 ps
   * - Flat timing, shift hold at SS and at FF
     - met
     - +32.5 ps, +13.9 ps
     - +34.9 ps, +12.7 ps
   * - core_clk insertion at SS
     - 600 ps
     - 561.0 ps
     - 571.0 ps
   * - core_clk skew across levels at FF, and in the top at SS and FF
     - 100 ps, 80 ps
     - 51.3 ps; 54.8 ps, 49.9 ps
     - 60.4 ps; 68.6 ps, 58.9 ps
   * - Hold buffers and delay cells, partition
     - 8% of cell area
     - 2,001, 163.8 um2, 1.54%
     - 2,172, 178.9 um2, 1.68%
   * - Hold buffers and delay cells, top
     - 10% of cell area
     - 877 and 1,697, 186.1 um2, 2.91%
     - 994 and 1,480, 179.1 um2, 2.82%
   * - SLVT share, partition and top
     - 35% of cells
     - 8.74%, 16.49%
     - 6.54%, 16.53%
   * - Static IR drop, partition and top
     - 1%, 2%
     - 0.31%, 1.11%
     - 0.33%, 1.10%
   * - Power, partition (one copy) and top (sign-off power check)
     -
     - 9.180 mW, 163.255 mW
     - 9.233 mW, 162.705 mW
   * - Cells placed and cell area, partition
     - about 25,000 cells synthesized
     - 67,912, 10,659.2 um2 (63.8%)
     - 67,396, 10,615.6 um2 (63.1%)
   * - Cells placed and cell area, top
     - about 17,000 cells synthesized
     - 52,390, 6,402.3 um2
     - 52,200, 6,340.7 um2
   * - Partition views against flat timing, largest difference
     - 5 ps
     - 4.1 ps
     - 3.66 ps
   * - Coverage, lines and branches, partition and top
     - 90% and 90%
     - 99.60%, 98.77%; 99.73%, 99.17%
     - 99.60%, 98.77%; 99.73%, 99.17%
   * - Mutants caught, partition and top
     - 85%, 70% in control logic
     - 26 and 18; 27 and 20
     - 26 and 18; 27 and 20

The partition's setup fell from +31.9 ps to +24.0 ps on rd_rvalid's path from its pin, whose port
buffer now drives the wire to the logic (the worst path inside the partition has +48.4 ps). Flat
setup at SS fell from +71.4 ps to +46.7 ps, on a path inside a partition. cfg_clk's skew at SS rose
from 13.9 ps in the layout of ``3ae9854`` to 47.0 ps (limit 80 ps).

Hand-off
========

``make handoff`` wrote all 26 files on the release build in 543 s, listed with sizes and SHA-256 in
runs/release_1.4_manifest.txt. Against release 1.3's manifest, the LEF abstracts and the constraint
files of both levels are the same, and the 20 files made from the layouts differ (both GDS, both
netlists, the SPEF and timing views of both levels at each corner, the scan chain reports and the
hold-buffer reports). No file was added or left out. The partition's LEF is the same although its
input pins now drive a buffer at the pin, since the abstract holds the pins' shapes and not their
loads; the timing views give the new pin capacitances.

Known limits
============

* A core reset, with the link clock running or stopped, clears the record of open packets, so no
  closing burst follows it and the receiver sees the channel's next burst start after one without an
  end. A core reset cuts a burst on the wire without its closing control word.
* The link monitor's rule on the first closing burst lets through any closing burst in the ten edges
  after a TX reset whose closings an earlier reset still owed; no run restarts a stopped link clock
  while closings are being sent; and the earliest closing seen, at the 5th edge, leaves one edge to
  the rule's bound of 4.
* The reset flops (16 in each partition) stay off the scan chains and have no test-mode override,
  so their state in scan capture follows the core reset register.
* A receive reset that was not asserted at power-up leaves its synchronizer's stages at random
  values, and a calendar presented at the 4th to 6th edge after the receive clock starts may then be
  taken torn. This is read from the RTL, and no run covers it. The power-up procedure in the
  integration notes asserts every reset.
* The edges from which a calendar is taken after a receive clock that starts late or stopped come
  from reading the RTL and are not measured. The late clock runs use 16 fixed seeds for each clock.
* The check that each channel left open by a core reset through a stopped clock starts its next
  packet with SOP 1 has not been seen failing on a faulty RTL.
* The time from a pick to its control word at the pins with the read issue's queue and the TX FIFO
  full (about 130 ns, specification, Crossings) is derived, not measured.
* The partition's scan_in pins have no port buffer and load up to 13.1 fF; their setup arcs in the
  views are up to 3.7 ps below flat timing.
* Mutant survivors: top 0, 18 and 19, partition 6, 13, 18, 21, 90 and 99. The design review gives a reason for
  each, from reading the RTL.
* From release 1.3, unchanged: the router's extraction gives vias no resistance (the top's margins
  cover the gap); the shift-mode sessions of the hold classification leave most SI pins behind clock
  gates unchecked; the top's routed ECO uses the kit's HB delay cells; the cfg_clk to core_clk hold
  cells have no fix; a broken packet whose rest was still queued reaches the receiver as two errored
  pieces; timing on memory paths rests on typical-only memory views; the testbench's bound on the
  first closing burst after a TX reset is its own; a_link_read_not_free does not
  see a cell freed and allocated again before the read; the scan simulations do not probe the lockup
  latches.

Found after the release
=======================

* A fault of the pick arbiter that keeps its mask of the positions above the last winner at 0, so
  that the pick always starts from channel 0, passes every run of this release's testbench: in every
  DRR case the deficit ends each channel's turn, and a fixed priority changes only the order within a
  round. The testbench on main (``9ca226d``) adds pick_rotation to the drr run, which fails on the
  fault. The RTL is unchanged.
