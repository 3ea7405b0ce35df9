=========================
Ruian-EQM release 1.2
=========================

Release 1.2 is commit ``2b0947b``. It is release 1.1 (``13378b0``) with the hold cells of both levels
attributed to the checks that they serve and their largest causes removed, and with the top's
setup and clock margins taken back. The RTL and the testbench are release 1.1's. Releases 1.0 and 1.1
keep their tags, v1.0 and v1.1, and release 1.2 is tagged v1.2.

What changed
============

Flow and constraints
--------------------

* Scan chains are stitched again after the clock tree at both levels (flow/scripts/scan_restitch.tcl,
  called from the partition's post-CTS script and the top's). Each chain keeps its flops, its first
  and last flop and its lockup latch with their neighbours, and the flops between are ordered by
  clock leaf. The partition's hops across leaves fell from 9,937 to 1,511, the top's from 1,598 to
  180. The chain reports are written again by the flow.
* The partition's minimum input delays (constraints/eqm_port.func.sdc) follow flat timing: 50 ps on
  rd_rdata and 25 ps on rd_rvalid, which arrive at least 109 ps and 51 ps after the partition's mean
  register clock, and -25 ps on the registered core inputs and the core reset, where flat timing
  found the budget of 0 short by up to 10.1 ps. The sign-off configuration declares them, and
  ``make check-flat`` holds every partition input's earliest flat arrival to its minimum delay (item
  input_budget).
* The top's routed ECO repairs setup to 85 ps and the functional hold to 18 ps, its shift round
  hold to 15 ps, and slew to 20% inside its limit. The router's extraction gives vias no
  resistance, where the sign-off's gives each via the platform's value, and the margins are the
  gaps measured on the top (specification, Hold repair; run record "Hold cell recovery").
* After the top's clock tree, registers more than 75 um from their leaf buffer get a buffer of their
  own. Three core_clk registers of u_config.u_bridge had failed the sign-off's 60 ps clock-pin slew
  limit at TT (71.3 ps) at the end of a 90 um leaf.
* New own checks and reports: ``make hold-classes`` (hold cells by the check that they serve),
  ``make power-classes`` (the sign-off's power by cell class). ``make sim`` and ``make sim-rtl`` now
  fail on a failing testbench run; they had exited 0.

RTL and tests
-------------

No RTL file and no file under tb/ changed. The partition synthesizes to 60,727 cells and the top to
33,047 (32,990 in 1.1, from the same RTL: the top's synthesis in ``make signoff`` reads the
partition's slow view, which changed).

Sign-off
========

A clean clone of ``2b0947b`` with an empty build folder ran ``make signoff`` in 6,453 s: SIGNOFF PASS
at the partition (27 checks) and at the top (29 checks), and every own check passed. On that build,
``signoff run --release`` gave SIGNOFF PASS at the partition (28 checks, 1,551 s) and at the top (30 checks with the levels check,
2,855 s). The lock check passed 3 of 3 and the record check 21 of 21 figures at each level. The run
record "Release 1.2" gives the verdict lines.

Figures
=======

All 1.2 figures come from the release build. Paths through the memories rest on their typical-only
timing views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification
     - Release 1.1
     - Release 1.2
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
     - +5.4 ps, +6.5 ps
     - +48.8 ps, +10.9 ps
   * - Setup at SS, hold at FF, top
     - met
     - +62.0 ps, +11.9 ps
     - +84.3 ps, +12.7 ps
   * - Flat timing, func setup at SS and hold at FF
     - met
     - +31.9 ps, +11.9 ps
     - +55.3 ps, +10.9 ps
   * - Flat timing, shift hold at SS and at FF
     - met
     - +29.9 ps, +11.9 ps
     - +34.8 ps, +10.9 ps
   * - core_clk insertion at SS
     - 600 ps
     - 531.2 ps
     - 539.4 ps
   * - core_clk skew across levels at FF, and in the top at FF
     - 100 ps, 80 ps
     - 58.7 ps, 53.2 ps
     - 61.5 ps, 61.5 ps
   * - Hold buffers and delay cells, partition
     - 8% of cell area
     - 8,989, 733.9 um2, 6.56%
     - 1,599, 133.4 um2, 1.26%
   * - Hold buffers and delay cells, top
     - 10% of cell area
     - 1,159 and 1,743, 199.6 um2, 3.14%
     - 625 and 2,431, 200.0 um2, 3.15%
   * - SLVT share, partition and top
     - 35% of cells
     - 7.80%, 18.92%
     - 7.48%, 15.47%
   * - Static IR drop, partition and top
     - 1%, 2%
     - 0.29%, 1.34%
     - 0.28%, 1.06%
   * - Power, partition (one copy) and top (sign-off power check)
     -
     - 9.266 mW, 163.261 mW
     - 9.103 mW, 162.563 mW
   * - Cells placed and cell area, partition
     - about 25,000 cells synthesized
     - 74,858, 11,193.7 um2 (66.9%)
     - 67,584, 10,579.9 um2 (63.3%)
   * - Cells placed and cell area, top
     - about 17,000 cells synthesized
     - 52,928, 6,365.4 um2
     - 52,879, 6,344.9 um2
   * - Coverage, lines and branches, partition and top
     - 90% and 90%
     - 99.60%, 98.78%; 99.73%, 99.17%
     - 99.60%, 98.78%; 99.73%, 99.17%
   * - Mutants caught, partition and top
     - 85%, 70% in control logic
     - 27 and 17; 28 and 20
     - 27 and 17; 28 and 20

The partition lost 7,390 hold buffers (600.5 um2) and 7,274 placed cells in all, 613.8 um2 of cell
area and 0.163 mW a copy, 0.65 mW in the four. The top's hold cells kept 1.1's area: its scan hop
cells fell with the new chain order, and the larger functional hold margin that took the top's hold
at FF from +9.9 ps to +12.7 ps added delay cells at the memory and register inputs. The
specification (Hold repair, Power) gives the classes and the power by cell class of both releases.

Hold cells by class
-------------------

From ``make hold-classes`` on each release build (run records "Hold cells of release 1.1 by the
check that they serve" and "Hold cells of release 1.2 by the check that they serve"); cells and area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Release 1.1
     - Release 1.2
   * - partition: scan hops
     - 8,140 (663.0 um2)
     - 1,250 (101.8 um2)
   * - partition: returned-data registers
     - 590 (48.4 um2)
     - 0
   * - partition: other core input registers
     - 132 (11.8 um2)
     - 220 (20.5 um2)
   * - partition: XOFF input registers
     - 97 (8.4 um2)
     - 118 (10.2 um2)
   * - partition: scan_in ports and register to register
     - 30 (2.3 um2)
     - 11 (1.0 um2)
   * - top: scan hops
     - 1,331 (86.6 um2)
     - 1,485 (88.2 um2)
   * - top: cfg_clk to core_clk
     - 491 (41.2 um2)
     - 419 (37.6 um2)
   * - top: cell bus and AXI4-Lite input registers
     - 436 (30.4 um2)
     - 360 (23.8 um2)
   * - top: partitions' XOFF pins
     - 263 (15.6 um2)
     - 264 (15.5 um2)
   * - top: memory inputs
     - 249 (17.8 um2)
     - 348 (23.8 um2)
   * - top: register to register and ports
     - 132 (7.9 um2)
     - 180 (11.3 um2)

At the top, 944 of the 1,081 cells on scan hops under one leaf are there for the repair's margin
only: the routed ECO's functional rounds, whose hold margin is 18 ps, time the SI pins too, since
the layout flow leaves scan_en open.

Layout
------

* The partition keeps 1.1's outline, pins, power grid and floorplan scripts. The release build's LEF
  abstract of the partition is byte for byte release 1.1's.
* The partition's layout is that of the build of ``make signoff`` at ``40b1277`` (run port-22): its
  routed ECO found nothing to repair in this run, and its sign-off figures are the same.

Hand-off
========

``make handoff`` wrote all 26 files on the release build in 312 s. Their list, with sizes and
SHA-256, is kept in runs/release_1.2_manifest.txt. Against release 1.1's manifest
(runs/release_1.1_manifest.txt), file by file:

* the same: the partition's LEF abstract (outline, pins, power grid and blockages unchanged), the top's
  LEF abstract, eqm_port.shift.sdc, eqm_top.func.sdc and eqm_top.shift.sdc;
* different: eqm_port.func.sdc (the new minimum input delays), and every file made from the layouts:
  both GDS, both netlists, the SPEF of both levels at each corner, the timing views of both levels
  at each corner, the scan chain reports (new chain order) and the hold-buffer reports.

No file was added or left out.

Known limits
============

* The top's hold cells take 200.0 um2, 0.4 um2 more than release 1.1's 199.6 um2, against the aim of
  no more than 1.1's. The functional hold margin of 18 ps costs the difference (the build of
  ``40b1277`` had 121.8 um2 at 15 ps, with hold at FF of +9.9 ps). After the release, commit
  ``bdc7857`` gives the 3 ps to the memory inputs alone; its run top-29 read 126.7 um2 with the same
  setup and hold in the sign-off's slack and electrical checks, and is not released.
* Flat timing reads hold at FF of +10.9 ps, 1.0 ps under release 1.1's +11.9 ps. The worst path is
  now a scan hop inside u_port1 (next_cell[11] of channel 36 into channel 37's SI), which is the
  partition's own worst hold (+10.9 ps, against +6.5 ps in 1.1); the top's own worst rose from +11.9
  ps to +12.7 ps.
* The router's extraction gives vias no resistance, and the sign-off's does. The top's repair
  margins cover the measured gap; they are no correction of the router's figures.
* The shift-mode sessions of the hold classification leave 6,915 of the partition's 7,061 loaded SI
  pins behind clock gates without a hold check; the functional sessions time the same hops.
* The top's routed ECO uses the kit's HB delay cells, which the other stages may not; barring them
  cost area and setup (run top-23).
* The cfg_clk to core_clk hold cells (409 in the build of ``40b1277``) have no fix: balancing the
  trees would take cfg_clk past its 350 ps insertion target.
* From release 1.1, unchanged: a core reset with the link clock running cuts a burst on the wire
  without its closing control word; a broken packet whose rest was still queued reaches the receiver
  as two errored pieces; timing on memory paths rests on typical-only memory views; mutant survivors
  top 0 and 18, partition 11, 16, 18, 90, 100 and 101, whose reasons in the design review come from
  reading the RTL; the testbench's bound on the first closing burst after a TX reset is its own; the
  reset testbench starts from random states only in hand runs with Verilator; a_link_read_not_free
  does not see a cell freed and allocated again before the read; the scan simulations do not probe
  the lockup latches.
