=========================
Ruian-EQM release 1.0
=========================

Ruian-EQM is the egress queue manager of an OLT line card's aggregation ASIC. It stores 32-byte cells
from the PON MAC cluster in a shared memory of 2,048 cells, keeps one linked list per queue for 256
queues, and sends each of four Interlaken links its channels' packets as bursts chosen by deficit round
robin under the link's XOFF calendar. It is built for the ASAP7 kit at 900 MHz as a top level
(eqm_top, with 18 memories) and one hardened partition (eqm_port) placed four times on its east edge.

Release 1.0 is commit ``ed0f669``. Its RTL logic is that of commit ``bbf3831``, with two link-read
assertions added in ``cf03edd``. Its netlists, parasitics, abstracts and timing views are byte for
byte those of the whole sign-off of ``e4711bf``, and every sign-off figure came out the same.

Sign-off
========

The release was built by ``make signoff`` on a clean checkout of ``ed0f669`` with an empty build
folder, which rebuilt both levels from the RTL to GDS and ran the sign-off command and the project's
own checks. It took 7,671 s (2 h 8 min) at 8 threads, with other work sharing the machine. The
sign-off command was then run again on that build with its release bars (``signoff run --release``)
at each level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - eqm_port
     - eqm_top
   * - ``make signoff``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks, levels included
   * - own checks of ``make signoff``
     - every one passes
     - every one passes

The run record (runs, Release 1.0) gives the verdict lines.

Figures
=======

All figures come from the run above. Paths through the memories rest on their typical-only timing
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Target
     - Specification
     - Release 1.0
   * - Link rate, 256-byte packets
     - 98.5 Gb/s
     - 98.509 Gb/s
   * - Decision to first data, uncontended
     - at most 8 cycles
     - 7 cycles
   * - Setup at SS, hold at FF, partition
     - met
     - +7.2 ps, +0.1 ps
   * - Setup at SS, hold at FF, top
     - met
     - +44.8 ps, +7.4 ps
   * - Flat timing across both levels
     - met
     - func setup +33.3 ps at SS, hold +7.5 ps at FF; shift hold +35.1 ps at SS
   * - core_clk insertion and skew
     - 600 ps; 100 ps across levels, 80 ps within one
     - 525.0 ps at SS; 97.4 ps across levels at FF; 75.3 ps in the top at FF
   * - Other clocks, insertion and skew
     - 350 ps, 80 ps
     - at most 309.6 ps and 12.2 ps
   * - Hold buffers and delay cells
     - 8% partition, 10% top
     - 6.40% and 3.47% of cell area
   * - SLVT share
     - 35% of cells
     - 7.25% and 20.29%
   * - Static IR drop
     - 1% partition, 2% top
     - 0.33% and 1.24%
   * - Power of the top (sign-off power check)
     -
     - 163.7 mW
   * - Cells, synthesized and placed
     - about 25,000 a partition and 17,000 at the top
     - partition 58,797 and 73,144, top 32,927 and 53,452
   * - Die
     - at most 17,383 and 184,058 um2
     - 17,382 um2 (131.922 x 131.760 um) and 184,058 um2 (324.000 x 568.080 um)
   * - Coverage, lines and branches
     - 90% and 90%
     - partition 99.57% and 98.70%, top 99.72% and 99.14%
   * - Mutants caught
     - 26 of 30, 14 of 20 in control logic
     - partition 27 and 16, top 27 and 19

Hand-off
========

``make handoff`` on the release build writes build/handoff with MANIFEST.txt, which lists each file
with the target that made it, its SHA-256 and the commit. The integration notes (Hand-off) describe
each file.

* GDS of both levels, the top's merged with the partitions and the memories
* LEF abstracts of the partition and of the top
* timing views of both levels at SS, TT and FF, one corner a session, from constraints without
  ``set_driving_cell``
* final netlists, and SPEF at SS, TT and FF
* the functional and shift constraints of both levels as the sign-off reads them
* scan chain reports, and hold-buffer reports per level and corner

``make handoff`` wrote all 26 files on the release build in 254 s, with a clean working tree.

Known limits
============

* The TX reset misses two cases of review case R3-3: a packet whose last burst is picked but not yet
  written when the reset asserts ends without an end of packet, and a packet whose first burst is
  discarded sends its rest with no start of packet. The integration notes (Known limits) give both.
* A core reset cuts a burst on the wire without its closing control word, and no error end of packet
  can follow.
* Timing figures on memory paths rest on typical-only memory views and are estimates.
* The skew across levels is 97.4 ps at FF against 100 ps, which leaves the chip little room to move
  the partitions' clock pins.
* Mutant survivors at release: top 0, 17, 29 and 98, partition 11, 16, 18, 90, 99, 100 and 102. Their
  reasons in the design review come from reading the RTL and are not proofs.
* The scan shift simulations check the chain order in the last 16 flops of each chain only.
* The reset testbench starts from random states only in hand runs with Verilator; its simulator runs
  start from unknown values.
* The link-read assertion a_link_read_not_free does not see a cell that was freed and allocated again
  before the read.
