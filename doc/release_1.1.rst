=========================
Ruian-EQM release 1.1
=========================

Release 1.1 is commit ``13378b0``. It is release 1.0 (``ed0f669``) with a functional ECO of the
partition's TX side for review case R3-3, the tests that go with it, and layout changes that take
back the two smallest margins of 1.0. The top's RTL is unchanged. Release 1.0 stays buildable from
its tag, v1.0.

What changed
============

Function
--------

A TX reset loses the lines in the link's FIFO and every burst picked before it. In release 1.0 two
cases escaped the mid-packet flag: a packet whose last burst was picked but not yet written ended on
the wire without an end of packet, and a packet whose first burst was discarded sent its rest with
SOP 0 on a channel that the receiver had not opened. The link output now keeps a record of the
channels that have a packet open at the receiver, taken from the words that it sends, and only a core
reset clears it. After each reset of the TX side it closes every open channel with a burst of one
data word and an error end of packet, lowest channel first and ahead of any other burst, and it sets
SOP on a burst that would continue a packet on a channel that is not open. The receiver then sees
every broken packet end with an error end, and never a burst with SOP 0 on a channel with nothing
open. The specification (Resets) gives the scheme and a table of the cases, and the interface
specification (Link output) what the receiver sees after a TX reset.

The core reset's missing end of packet stays a known limit, because the record must start cleared
at power-up. The change covers it only when the link clock is stopped through the whole core reset.
No register was added.

RTL files
---------

rtl/port/eqm_tx_output.sv holds the record, the closing bursts and the SOP change. eqm_tx_path.sv
passes the read side's hold to it, and eqm_port.sv adds a second two-flop synchronizer of the core
reset on the link clock, with no reset of its own, which clears the record. The sign-off's crossing
list names it. The partition synthesizes to 60,727 cells with 13,959 registers (58,797 and 13,884 in
1.0), and CI proves the netlist equal to the RTL.

Tests
-----

* The testbench checks each link line by line after a TX reset: the closing bursts word for word, their
  order, the idle line after each, and the receiver's open state on every channel at all times.
* The run link_reset,tx_reset adds directed cases on all four links: both R3-3 cases, all 40 channels
  open at once, channels 40 to 63, XOFF before the closing, a second TX reset during the closings, a
  TX reset overlapping a core reset, and the link clock stopped through a TX reset and through a core
  reset. Each fails on release 1.0's RTL.
* The reset bench's closing_sweep asserts the TX reset in every core cycle from the release of a
  packet's last burst to 32 cycles later, and a second reset in each link cycle around a closing burst.
* Five RTL copies that each break one closing rule fail the bench (``make reset-bench-selftest``).
* A third Murphi model checks the TX side after its resets (``make model``), with eight variants that
  break one rule each and fail.
* The scan shift simulations check every flop of every chain against its position in the chain report
  in every cycle, with a pattern in which no two flops look alike, and a self-test on a report with
  two flops exchanged. Release 1.0's note said that they checked the order in the last 16 flops of each
  chain. In fact they compared every flop in the last 16 cycles with random bits, so that a swapped
  pair whose bits agreed there passed, as the self-test's pair does at seed 1.

Layout
------

* The partition keeps 1.0's outline, pins, power grid and floorplan scripts. The LEF abstract of run
  port-13, the first layout of the ECO, was byte for byte that of release 1.0.
* The partition's routed ECO pads its core input registers to the 10 ps hold margin where setup
  allows, so hold at FF rose from +0.1 ps to +6.5 ps.
* The top's memory clock branches are built of BUFx16f. They had taken the cell of a nearby tree
  buffer, which in 1.0 left RVT branches that gained more from SS to FF than the partitions' SLVT
  trees, so that the earliest memory set the skew across levels. With the ECO's views they gave one
  memory a branch of BUFx3 (run top-17). The skew across levels fell from 97.4 ps to 58.7 ps at FF.

Sign-off
========

A clean clone of ``13378b0`` with an empty build folder ran ``make signoff`` in 6,618 s: SIGNOFF PASS
at the partition (27 checks) and at the top (29 checks), and every own check passed. On that build,
``signoff run --release`` gave SIGNOFF PASS at the partition (28 checks, 1,598 s) and at the top (30
checks with the levels check, 3,001 s). The lock check passed 2 of 2 and the record check 21 of 21
figures at each level. The run record "Release 1.1" gives the verdict lines.

Figures
=======

All figures come from the release run. Paths through the memories rest on their typical-only timing
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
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
     - +7.2 ps, +0.1 ps
     - +5.4 ps, +6.5 ps
   * - Setup at SS, hold at FF, top
     - met
     - +44.8 ps, +7.4 ps
     - +62.0 ps, +11.9 ps
   * - Flat timing, func setup at SS and hold at FF
     - met
     - +33.3 ps, +7.5 ps
     - +31.9 ps, +11.9 ps
   * - core_clk insertion at SS
     - 600 ps
     - 525.0 ps
     - 531.2 ps
   * - core_clk skew across levels at FF, and in the top at FF
     - 100 ps, 80 ps
     - 97.4 ps, 75.3 ps
     - 58.7 ps, 53.2 ps
   * - Hold buffers and delay cells, partition and top
     - 8%, 10%
     - 6.40%, 3.47%
     - 6.56%, 3.14%
   * - SLVT share, partition and top
     - 35% of cells
     - 7.25%, 20.29%
     - 7.80%, 18.92%
   * - Static IR drop, partition and top
     - 1%, 2%
     - 0.33%, 1.24%
     - 0.29%, 1.34%
   * - Power of the top (sign-off power check)
     -
     - 163.7 mW
     - 163.3 mW
   * - Cells of the partition, synthesized and placed
     - about 25,000
     - 58,797 and 73,144
     - 60,727 and 74,858
   * - Cells of the top, synthesized and placed
     - about 17,000
     - 32,927 and 53,452
     - 32,990 and 52,928
   * - Coverage, lines and branches, partition and top
     - 90% and 90%
     - 99.57%, 98.70%; 99.72%, 99.14%
     - 99.60%, 98.78%; 99.73%, 99.17%
   * - Mutants caught, partition and top
     - 26 of 30, 14 of 20 in control logic
     - 27 and 16 (17 after 7cf0972); 27 and 19 (20 after 7cf0972)
     - 27 and 17; 28 and 20

What the ECO cost at the partition, from the sign-off of each release:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells synthesized, of them registers
     - 58,797, 13,884
     - 60,727, 13,959
   * - Cells placed
     - 73,144
     - 74,858
   * - Cell area, utilization of the core
     - 10,969 um2, 65.6%
     - 11,194 um2, 66.9%
   * - Power (sign-off power check, workload run)
     - 9.23 mW
     - 9.27 mW
   * - Hold buffers
     - 6.40% of cell area
     - 6.56% (8,989 buffers)
   * - Setup at SS, hold at FF
     - +7.2 ps, +0.1 ps
     - +5.4 ps, +6.5 ps

Run port-13's LEF abstract of the partition was byte for byte that of release 1.0, so its pins and
blockages did not change.

Hand-off
========

``make handoff`` wrote all 26 files on the release build in 417 s. Their list, with sizes and
SHA-256, is kept in runs/release_1.1_manifest.txt, so that a later release can be compared file by
file. The integration notes (Hand-off) describe each file. Release 1.0's manifest was not kept, and
its build was not rerun, so no digest was compared with 1.0. By their sources:

* The four constraint files are unchanged from 1.0 (constraints/ is the same at both commits).
* The partition's LEF abstract comes from 1.0's outline, pins, power grid and floorplan scripts. Run
  port-13's abstract was byte for byte release 1.0's. The release build's abstract was not compared
  with either.
* All other files come from the new partition netlist or the rebuilt top, so they differ from 1.0's:
  the GDS, the netlists, the SPEF, the timing views of both levels, the top's LEF, the scan chain
  reports and the hold-buffer reports.

Known limits
============

* A core reset with the link clock running cuts a burst on the wire without its closing control word,
  and no error end of packet can follow. This holds too for a TX reset that overlaps a core reset.
* A broken packet whose rest was still queued reaches the receiver as two errored pieces.
* Timing figures on memory paths rest on typical-only memory views and are estimates.
* Mutant survivors: top 0 and 18, partition 11, 16, 18, 90, 100 and 101. Their reasons in the design
  review come from reading the RTL and are not proofs.
* The testbench's bound on the first closing burst after a TX reset (60 idle lines) is its own, since
  the specification gives none, and the cases with all channels open rely on a QUANTUM of 256.
* The reset testbench starts from random states only in hand runs with Verilator; its simulator runs
  start from unknown values.
* The link-read assertion a_link_read_not_free does not see a cell that was freed and allocated again
  before the read.
* The scan simulations do not probe the lockup latches, which only the chain length and scan_out
  timing cover.
