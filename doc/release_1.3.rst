=========================
Ruian-EQM release 1.3
=========================

Release 1.3 is commit ``7cd2e1b``. It is release 1.2 (``2b0947b``) with two faults of the RTL
repaired, one in each level, a new layout of both levels, and the top's routed ECO of ``bdc7857``.
Releases 1.0 to 1.2 keep their tags, and release 1.3 is tagged v1.3.

What changed
============

RTL
---

* A link clock that has not run since power-up (review case R4-3, ``18fba49``). Each reset handshake
  between core_clk and a link clock had taken a register of the link side that was never clocked as
  an answer. Reset bridges (eqm_reset_bridge, two of the kit's flops with an asynchronous clear) now
  carry the TX FIFO's write side reset, the core reset and the XOFF crossing's core side reset into
  the link clocks and keep them while a clock is stopped. The write side runs only on an answer from
  two flops that the bridge clears. While a TX clock has not run, its status bits read 0 and nothing
  is picked for it; when it starts, the lines of its first two edges are undefined, and then it sends
  idle lines and no closing burst. A receive clock that starts late keeps every channel XOFF until a
  calendar sent after the start has crossed.
* A core reset now clears the link output's record of open packets with the link clock stopped too,
  when the clock starts, since that record cannot be told from a power-up one. The core reset's
  known limit (no closing burst for the packets that the receiver has open) therefore also covers a
  core reset met with the clock stopped, which before was followed by closing bursts.
* A cell after a packet dropped at its start (R4-4, ``a938ce4``). The drop state of a packet dropped
  at its start cell now ends with its end cell, so a later cell with cell_sop 0 on that queue counts
  in DROP_RESET, as the interface asks. A cut packet's rest is still dropped without a count.

Tests and checks
----------------

* The reset bench's late clock runs (``make reset-late``, part of ``make reset-bench`` and so of CI):
  128 power-ups from random start states of eqm_top, with each TX and each receive clock held low,
  traffic, calendars and register reads before the clock starts. 48 fail on the RTL of release 1.2.
* The registers run opens with the stray-cell case of R4-4, which reads DROP_RESET 1 on release
  1.2's RTL. The reference model ends a dropped packet's drop state as the RTL does.
* The core_reset and link_reset,tx_reset runs now require no closing burst after a core reset
  through a stopped clock, and each channel left open to start its next packet with SOP 1.
* CI runs the sign-off's coverage check at both levels.
* The floorplan check finds a synchronizer's first stage behind up to three reset terms.
* The TX reset model (``make model``) clears the record at every core reset.
* The workload run takes ``+lone_quantum=N`` to measure a channel alone on its link.

Flow
----

The top's routed ECO repairs hold to 15 ps in both modes and gives the 20 memory clock pins 3 ps
more hold uncertainty (``bdc7857``), in place of release 1.2's 18 ps functional margin everywhere.

Sign-off
========

A clean clone of ``7cd2e1b`` with an empty build folder ran ``make signoff`` in 6,779 s: SIGNOFF PASS
at the partition (27 checks) and at the top (29 checks), and every own check passed. On that build, ``signoff run --release`` gave SIGNOFF PASS at the partition
(28 checks, 1,914 s) and at the top (30 checks with the levels check, 3,021 s). The lock check
passed 3 of 3 and the record check 21 of 21 figures at each level.
The run record "Release 1.3" gives the verdict lines.

Figures
=======

All 1.3 figures come from the release build (runs port-24 and top-30). Paths through the memories
rest on their typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification
     - Release 1.2
     - Release 1.3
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
     - +48.8 ps, +10.9 ps
     - +31.9 ps, +14.2 ps
   * - Setup at SS, hold at FF, top
     - met
     - +84.3 ps, +12.7 ps
     - +75.3 ps, +13.9 ps
   * - Flat timing, func setup at SS and hold at FF
     - met
     - +55.3 ps, +10.9 ps
     - +71.4 ps, +13.9 ps
   * - Flat timing, shift hold at SS and at FF
     - met
     - +34.8 ps, +10.9 ps
     - +32.5 ps, +13.9 ps
   * - core_clk insertion at SS
     - 600 ps
     - 539.4 ps
     - 561.0 ps
   * - core_clk skew across levels at FF, and in the top at FF
     - 100 ps, 80 ps
     - 61.5 ps, 61.5 ps
     - 51.3 ps, 49.9 ps
   * - Hold buffers and delay cells, partition
     - 8% of cell area
     - 1,599, 133.4 um2, 1.26%
     - 2,001, 163.8 um2, 1.54%
   * - Hold buffers and delay cells, top
     - 10% of cell area
     - 625 and 2,431, 200.0 um2, 3.15%
     - 877 and 1,697, 186.1 um2, 2.91%
   * - SLVT share, partition and top
     - 35% of cells
     - 7.48%, 15.47%
     - 8.74%, 16.49%
   * - Static IR drop, partition and top
     - 1%, 2%
     - 0.28%, 1.06%
     - 0.31%, 1.11%
   * - Power, partition (one copy) and top (sign-off power check)
     -
     - 9.103 mW, 162.563 mW
     - 9.180 mW, 163.255 mW
   * - Cells placed and cell area, partition
     - about 25,000 cells synthesized
     - 67,584, 10,579.9 um2 (63.3%)
     - 67,912, 10,659.2 um2 (63.8%)
   * - Cells placed and cell area, top
     - about 17,000 cells synthesized
     - 52,879, 6,344.9 um2
     - 52,390, 6,402.3 um2
   * - Coverage, lines and branches, partition and top
     - 90% and 90%
     - 99.60%, 98.78%; 99.73%, 99.17%
     - 99.60%, 98.77%; 99.73%, 99.17%
   * - Mutants caught, partition and top
     - 85%, 70% in control logic
     - 27 and 17; 28 and 20
     - 26 and 18; 27 and 20

The partition's setup fell from +48.8 ps to +31.9 ps with the new layout, and its hold at FF rose
from +10.9 ps to +14.2 ps, with 402 more hold buffers (30.4 um2). The top's hold cells fell below
release 1.1's 199.6 um2, which release 1.2 had missed, and flat hold at FF is +13.9 ps, above 1.1's
+11.9 ps, which 1.2 had missed.

Hand-off
========

``make handoff`` wrote all 26 files on the release build in 385 s, listed with sizes and SHA-256 in
runs/release_1.3_manifest.txt. Against release 1.2's manifest, the LEF abstracts and the constraint
files of both levels are the same, and the 20 files made from the layouts differ (both GDS, both
netlists, the SPEF and timing views of both levels at each corner, the scan chain reports and the
hold-buffer reports). No file was added or left out.

Found after the release
=======================

* A TX reset can send one closing burst before the link side's idle lines (review case R4-5): with
  the link clock running when the reset falls just after a link edge at about a third of the core
  clock's phases, and on every restart of a link clock that was stopped through a TX reset with a
  channel open. The receiver then sees the burst on the wire cut, one closing burst, and only then
  the idle lines of the link side's reset. The RTL on main (``15697b8``) repairs it, and the reset bench's
  run tx_reset_order shows it. Release 1.4 holds the repair.
* The interface's table of XOFF calendar edges gave 5 to 7 after a receive clock stopped through a
  core reset, where a calendar at the 4th edge can be taken, and 6 to 8 with the clock running,
  where a synchronizer that releases on the third edge takes one at the 5th. The interface on main
  gives the corrected ranges.

Known limits
============

* A core reset, with the link clock running or stopped, clears the record of open packets, so no
  closing burst follows it and the receiver sees the channel's next burst start after one without an
  end. A core reset cuts a burst on the wire without its closing control word.
* The new reset flops (16 in each partition) stay off the scan chains and have no test-mode
  override, so their state in scan capture follows the core reset register.
* A receive reset that was not asserted at power-up leaves its synchronizer's stages at random
  values, and a calendar presented at the 4th to 6th edge after the receive clock starts may then be
  taken torn. This is read from the RTL, and no run covers it. The power-up procedure in the
  integration notes asserts every reset.
* The edges from which a calendar is taken after a receive clock that starts late come from reading
  the RTL and are not measured. The late clock runs use 16 fixed seeds for each clock.
* The check that each channel left open by a core reset through a stopped clock starts its next
  packet with SOP 1 has not been seen failing on a faulty RTL.
* The time from a pick to its control word at the pins with the read issue's queue and the TX FIFO
  full (about 130 ns, specification, Crossings) is derived, not measured.
* Mutant survivors: top 0, 18 and 19, partition 6, 13, 18, 21, 90 and 99. The design review gives a
  reason for each, from reading the RTL.
* From release 1.2, unchanged: the router's extraction gives vias no resistance (the top's margins
  cover the gap); the shift-mode sessions of the hold classification leave most SI pins behind clock
  gates unchecked; the top's routed ECO uses the kit's HB delay cells; the cfg_clk to core_clk hold
  cells have no fix; a broken packet whose rest was still queued reaches the receiver as two errored
  pieces; timing on memory paths rests on typical-only memory views; the testbench's bound on the
  first closing burst after a TX reset is its own; a_link_read_not_free does not see a cell freed and
  allocated again before the read; the scan simulations do not probe the lockup latches.
