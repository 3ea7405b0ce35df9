Release 1.1: TX reset ECO, margins, whole sign-off and release bars of 13378b0
==============================================================================

Release 1.1 is commit ``13378b0``. Against release 1.0 it changes the partition's link output for
review case R3-3 (commit ``c06db07``), the partition's routed ECO and the top's memory clock branches,
and the tests. This record covers runs port-13 to port-16 and top-17 to top-20.

The ECO at the partition
------------------------

The changed RTL synthesized to 60,727 cells with 13,959 registers (58,797 and 13,884 in 1.0), and
``make equiv-port`` proved the netlist equal to the RTL. Port-13 ran the partition's flow of release
1.0 on it, with the outline, pins, grid and floorplan scripts unchanged. Its LEF abstract came out byte
for byte that of release 1.0, but the sign-off's slack check failed on hold at FF by 0.6 ps, on
rd_rdata[21] into u_read_issue.returned_data[21]. That register had 48 ps of setup at SS, and the pad
round had given it a single SLVT buffer, which adds about 6 ps at FF. Release 1.0's +0.1 ps was the
same path class: the first ECO round stops short of the 10 ps margin there (RSZ-0064), and the pad
round padded only registers with 26 ps of setup, which none of 1.0's worst had. Port-14 first swaps
one RVT or LVT buffer that feeds only such a register to SLVT, which alone did not help (-0.5 ps).
Port-15 then gives a register one pad for each 6 ps that it misses the margin by, at most three, and
one more only for each further 20 ps of setup. The stated target was hold of at least 5 ps at FF in
every mode in the sign-off.

==========================  ==============  ============  ============  ============
Sign-off slack, ps          1.0 (port-12)   port-13       port-14       port-15
==========================  ==============  ============  ============  ============
setup at SS                 +7.2            +5.4          +5.4          +5.4
hold at FF, func            +0.1            -0.6          -0.5          +6.5
==========================  ==============  ============  ============  ============

Setup fell by 1.8 ps because the port budgets take the mean clock arrival, whose reference register
changes with the layout: the worst setup is now returned_data[148], which the pad round did not touch.

The top
-------

Top-17 rebuilt the top with release 1.0's scripts on port-13's views. Its synthesis gave 33,007
cells (32,927 in 1.0) and its layout differed from 1.0's throughout. The sign-off's slack check failed
by 107.1 ps at SS, from u_data_bank6 and u_data_bank7 into the partitions' rd_rdata, and the own clock
check read 604.4 ps of core_clk insertion at SS at u_data_bank6 and 121.8 ps of clock slew at
u_tail_ram. The post-CTS script built each memory's clock branch of the cell of the first candidate
net's driver, which for u_data_bank6 was a BUFx3 over 250 um. The same choice explains 1.0's skew
across levels: its RVT branches of BUFx2 to BUFx5 gained more from SS to FF than the partitions' SLVT
trees, and at FF u_data_bank2 and two link banks came up to 35 ps before any register (u_data_bank2
at 236.9 ps against u_port3's last flop at 334.2 ps). Every branch is now built of BUFx16f, the cell
for which its repeater reach was set (top-18), and a memory that still comes more than 20 ps before
the registers' mean at FF gets SLVT buffers at its pins while it stays within 10 ps after their mean
at SS. Top-19, on port-15's views, needed none.

==================================  ===============  ===============  ===============
Figure                              1.0 (top-16)     top-17           top-19
==================================  ===============  ===============  ===============
setup at SS, sign-off slack         +44.8 ps         -107.1 ps        +62.0 ps
hold at FF, sign-off slack          +7.4 ps          +9.5 ps          +11.9 ps
core_clk insertion at SS            525.0 ps         604.4 ps         531.2 ps
skew across levels at FF            97.4 ps          82.8 ps          58.7 ps
skew in the top at FF               75.3 ps          74.0 ps          53.2 ps
==================================  ===============  ===============  ===============

A remaining cause of skew was not changed: u_port3's clock pin is 26 ps later than u_port2's at SS in
1.0, because its leaf buffer sits 150 um from its parent, which shows only after routing.

The release run
---------------

A clean clone of ``13378b0``, with build/ a link to an empty folder, ran ``make signoff
SIGNOFF_CORES=12`` and then ``signoff run --release -j 12`` on each level with its own output folder,
and then ``make handoff``, on 15 cores with nothing else running. An earlier release run of the same
commit was cut off by a machine restart during the top's release run. Its ``make signoff`` took 4,701 s
and gave the same runs/signoff.csv, byte for byte, and its partition release run passed too.

=================================  ==========  ==================================================
Step                               Time        Result
=================================  ==========  ==================================================
``make signoff``                   6,618 s     exit 0: SIGNOFF PASS at both levels, every own
                                               check passes
``signoff run --release`` port     1,598 s     SIGNOFF PASS, 28 checks
``signoff run --release`` top      3,001 s     SIGNOFF PASS, 30 checks, levels included
``make handoff``                   417 s       26 files, manifest at commit ``13378b0``
                                               (runs/release_1.1_manifest.txt)
=================================  ==========  ==================================================

The lock check passed (2 of 2) at both levels, and the release runs' record check passed 21 of 21
figures at each level against the runs/signoff.csv that ``--record`` wrote in this run. The manifest
names the working tree as dirty, with that one file changed, which is committed with this record.

Verdict lines
-------------

From ``make signoff``:

::

    signoff 1.6d: eqm_port (block, asap7); logs in /var/cache/eqm/rel11_build/signoff/eqm_port
    SIGNOFF PASS eqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff 1.6d: eqm_top (block, asap7); logs in /var/cache/eqm/rel11_build/signoff/eqm_top
    SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the release runs, with the checks that 1.0's record lists:

::

    signoff 1.6d: eqm_port (block, asap7); logs in /var/cache/eqm/rel11_build/signoff_release/eqm_port
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  crossings    16 of 16 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 228 s
    PASS  equiv        5 of 5 items passed, 253 s
    PASS  parasitics   3 of 3 items passed, 271 s
    PASS  electrical   13 of 13 items passed, 272 s
    PASS  slack        33 of 33 items passed, 275 s
    PASS  corners      11 of 11 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 452 s
    PASS  routing      6 of 6 items passed, 753 s
    PASS  bench        17 of 17 items passed, 776 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  gatesim      24 of 24 items passed, 1095 s
    PASS  mutants      2 of 2 items passed, 1249 s
    PASS  power        5 of 5 items passed, 1270 s
    PASS  clocks       22 of 22 items passed, 1341 s
    PASS  constrained  19 of 19 items passed, 1341 s
    PASS  exceptions   3 of 3 items passed, 1341 s
    PASS  sdc          22 of 22 items passed, 1342 s
    PASS  ir           2 of 2 items passed, 1360 s
    PASS  rtl          6 of 6 items passed, 1587 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eqm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff 1.6d: eqm_top (block, asap7); logs in /var/cache/eqm/rel11_build/signoff_release/eqm_top
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  grid         7 of 7 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 525 s
    PASS  crossings    6 of 6 items passed, 564 s
    PASS  bench        25 of 25 items passed, 663 s
    PASS  rtl          6 of 6 items passed, 707 s
    PASS  macros       19 of 19 items passed, 750 s
    PASS  coverage     3 of 3 items passed, 769 s
    PASS  power        13 of 13 items passed, 892 s
    PASS  lvs          7 of 7 items passed, 1117 s
    PASS  parasitics   3 of 3 items passed, 1159 s
    PASS  electrical   13 of 13 items passed, 1160 s
    PASS  slack        39 of 39 items passed, 1162 s
    PASS  corners      11 of 11 items passed, 1162 s
    PASS  gatesim      24 of 24 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  routing      5 of 5 items passed, 2167 s
    PASS  mutants      2 of 2 items passed, 2426 s
    PASS  exceptions   3 of 3 items passed, 2586 s
    PASS  clocks       22 of 22 items passed, 2586 s
    PASS  constrained  19 of 19 items passed, 2587 s
    PASS  sdc          30 of 30 items passed, 2591 s
    PASS  drc          3 of 3 items passed, 2989 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of ``make signoff``, excerpts with the worst paths and pin counts left out:

::

    PASS setup/func/SS: WNS 31.9 ps, TNS 0.0 ps
    PASS hold/func/FF: WNS 11.9 ps, TNS 0.0 ps
    PASS hold/shift/SS: WNS 29.9 ps, TNS 0.0 ps
    PASS insertion/core_clk/SS: 531.2 ps, at most 600
    PASS skew_across/core_clk/FF: 58.7 ps, at most 100
    PASS hold_buffers/eqm_port/SS: 8989 hold buffers and 0 delay cells, 733.86 of 11193.71 um2, 6.56%, at most 8.0%
    PASS hold_buffers/eqm_top/SS: 1159 hold buffers and 1743 delay cells, 199.61 of 6365.44 um2, 3.14%, at most 10.0%
    PASS slvt/eqm_port: 5841 of 74858 cells, 7.80%, at most 35.0% (5.6% of the cell area)
    PASS slvt/eqm_top: 10015 of 52928 cells, 18.92%, at most 35.0% (13.2% of the cell area)
    PASS views/SS: 6448 of 6448 arc points within tolerance, 0 off, 0 without a flat path
    scan shift: 16 chains pass, 976 cycles, all 13951 flops at their report positions in every cycle from their first bit (7459794 comparisons)
    scan shift: 72 chains pass, 1045 cycles, all 61828 flops at their report positions in every cycle from their first bit (37350692 comparisons)
    reset-bench: closing_sweep pass in 6.3 s

Not covered
-----------

The release bars list no fault of the project's own ([[fault]]), so none was planted. The scan shift
simulations do not probe the lockup latches. Release 1.0's build was not rerun here. Its figures come
from its own record.
