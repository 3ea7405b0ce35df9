Release 1.2: hold cell recovery, top margins, whole sign-off and release bars of 2b0947b
=========================================================================================

Release 1.2 is commit ``2b0947b``. Against release 1.1 it changes the flow, the partition's input
hold budgets and the project's own checks, not the RTL or the testbench (release note "Ruian-EQM
release 1.2"). This record covers runs port-23 and top-28. The runs that led to it are in the run
record "Hold cell recovery".

The release run
---------------

A clean clone of ``2b0947b``, with build/ a link to an empty folder, ran ``make signoff
SIGNOFF_CORES=12`` and then ``signoff run --release -j 12`` on each level with its own output folder,
and then ``make handoff``, on 15 cores. A CI dry run of the same commit (clean clone, empty HOME,
``.ci/run``) ran beside the first 35 minutes of it and passed in 1,942 s; ``make hold-classes`` on
the release build (at 4 threads) ran beside the release runs.

=================================  ==========  ==================================================
Step                               Time        Result
=================================  ==========  ==================================================
``make signoff``                   6,453 s     exit 0: SIGNOFF PASS at both levels, every own
                                               check passes
``signoff run --release`` port     1,551 s     SIGNOFF PASS, 28 checks
``signoff run --release`` top      2,855 s     SIGNOFF PASS, 30 checks, levels included
``make handoff``                   312 s       26 files, manifest at commit ``2b0947b``
                                               (runs/release_1.2_manifest.txt)
=================================  ==========  ==================================================

The lock check passed (3 of 3) at both levels, and the release runs' record check passed 21 of 21
figures at each level against the runs/signoff.csv that ``--record`` wrote in this run. The manifest
names the working tree as dirty, with that one file changed, which is committed with this record.

Against release 1.1's manifest (runs/release_1.1_manifest.txt), file by file: 5 of the 26 files
have the same SHA-256 (the partition's LEF abstract, the top's LEF abstract, eqm_port.shift.sdc and
both top constraint files), and 21 differ: the partition's func constraints (the new minimum
delays), and every file made from the layouts (GDS, netlists, SPEF, the timing views of both
levels, the scan chain reports and the hold-buffer reports). No file was added or left out.

The partition's routed ECO found nothing to repair, and port-23 is port-22's layout (the build of
``make signoff`` at ``40b1277``): its sign-off figures are the same to the last digit, and its LEF
abstract is byte for byte release 1.1's. The top, top-28, ran the routed ECO with a setup margin of
85 ps, a functional hold margin of 18 ps, a shift hold margin of 15 ps and a slew margin of 20%. Its
repair read setup +88.8 ps and hold +18.0 ps on the router's extraction, and the sign-off +84.3 ps at
SS and +12.7 ps at FF. The far-leaf step buffered the same three u_config.u_bridge registers and
core_rst as in top-27.

Figures
-------

==================================  ==================  ==================
Sign-off figure                     Release 1.1         Release 1.2
==================================  ==================  ==================
partition setup at SS, hold at FF   +5.4, +6.5 ps       +48.8, +10.9 ps
top setup at SS, hold at FF         +62.0, +11.9 ps     +84.3, +12.7 ps
top func hold at SS and TT          +27.2, +24.8 ps     +25.4, +26.2 ps
partition placed cells, cell area   74,858, 11,193.7    67,584, 10,579.9
top placed cells, cell area         52,928, 6,365.4     52,879, 6,344.9
partition hold cells                8,989, 733.9 um2    1,599, 133.4 um2
top hold cells                      2,902, 199.6 um2    3,056, 200.0 um2
partition power (one copy)          9.266 mW            9.103 mW
top power                           163.261 mW          162.563 mW
top clock-pin slew at TT (clocks)   50.9 ps             54.1 ps
==================================  ==================  ==================

Verdict lines
-------------

From ``make signoff``:

::

    signoff 1.6d: eqm_port (block, asap7); logs in /var/cache/eqm/rel12b_build/signoff/eqm_port
    SIGNOFF PASS eqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff 1.6d: eqm_top (block, asap7); logs in /var/cache/eqm/rel12b_build/signoff/eqm_top
    SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the release runs:

::

    signoff 1.6d: eqm_port (block, asap7); logs in /var/cache/eqm/rel12b_build/signoff_release/eqm_port
    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    16 of 16 items passed, 167 s
    PASS  electrical   13 of 13 items passed, 262 s
    PASS  parasitics   3 of 3 items passed, 265 s
    PASS  corners      11 of 11 items passed, 268 s
    PASS  slack        33 of 33 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  equiv        5 of 5 items passed, 409 s
    PASS  bench        17 of 17 items passed, 481 s
    PASS  coverage     3 of 3 items passed, 542 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  routing      6 of 6 items passed, 908 s
    PASS  gatesim      24 of 24 items passed, 1183 s
    PASS  mutants      2 of 2 items passed, 1283 s
    PASS  power        5 of 5 items passed, 1355 s
    PASS  rtl          6 of 6 items passed, 1397 s
    PASS  ir           2 of 2 items passed, 1453 s
    PASS  exceptions   3 of 3 items passed, 1538 s
    PASS  clocks       22 of 22 items passed, 1538 s
    PASS  constrained  19 of 19 items passed, 1538 s
    PASS  sdc          22 of 22 items passed, 1540 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eqm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff 1.6d: eqm_top (block, asap7); logs in /var/cache/eqm/rel12b_build/signoff_release/eqm_top
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  rtl          6 of 6 items passed, 530 s
    PASS  crossings    6 of 6 items passed, 591 s
    PASS  bench        25 of 25 items passed, 785 s
    PASS  coverage     3 of 3 items passed, 828 s
    PASS  power        13 of 13 items passed, 910 s
    PASS  macros       19 of 19 items passed, 1078 s
    PASS  lvs          7 of 7 items passed, 1149 s
    PASS  parasitics   3 of 3 items passed, 1215 s
    PASS  electrical   13 of 13 items passed, 1215 s
    PASS  slack        39 of 39 items passed, 1217 s
    PASS  corners      11 of 11 items passed, 1217 s
    PASS  gatesim      24 of 24 items passed, 1254 s
    PASS  ir           2 of 2 items passed, 1445 s
    PASS  routing      5 of 5 items passed, 2216 s
    PASS  mutants      2 of 2 items passed, 2312 s
    PASS  exceptions   3 of 3 items passed, 2565 s
    PASS  clocks       22 of 22 items passed, 2566 s
    PASS  constrained  19 of 19 items passed, 2566 s
    PASS  sdc          30 of 30 items passed, 2572 s
    PASS  drc          3 of 3 items passed, 2845 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of ``make signoff``, excerpts with the worst paths and pin counts left out:

::

    PASS setup/func/SS: WNS 55.3 ps, TNS 0.0 ps
    PASS hold/func/FF: WNS 10.9 ps, TNS 0.0 ps
    PASS hold/shift/SS: WNS 34.8 ps, TNS 0.0 ps
    PASS hold/shift/FF: WNS 10.9 ps, TNS 0.0 ps
    PASS input_budget/func/FF: worst margin 8.9 ps at u_port1/rd_rvalid (min 25.0, earliest 33.9 ps after its partition's mean core_clk register arrival)
    PASS insertion/core_clk/SS: 539.4 ps, at most 600
    PASS skew_across/core_clk/FF: 61.5 ps, at most 100
    PASS skew/core_clk/top/FF: 61.5 ps, at most 80
    PASS hold_buffers/eqm_port/SS: 1599 hold buffers and 0 delay cells, 133.39 of 10579.95 um2, 1.26%, at most 8.0%
    PASS hold_buffers/eqm_top/SS: 625 hold buffers and 2431 delay cells, 200.04 of 6344.90 um2, 3.15%, at most 10.0%
    PASS slvt/eqm_port: 5058 of 67584 cells, 7.48%, at most 35.0% (5.1% of the cell area)
    PASS slvt/eqm_top: 8178 of 52879 cells, 15.47%, at most 35.0% (10.4% of the cell area)
    PASS views/SS: 6448 of 6448 arc points within tolerance, 0 off, 0 without a flat path
    scan shift: 16 chains pass, 976 cycles, all 13951 flops at their report positions in every cycle from their first bit (7459794 comparisons)
    scan shift: 72 chains pass, 1045 cycles, all 61828 flops at their report positions in every cycle from their first bit (37350692 comparisons)
    reset-bench: closing_sweep pass in 6.8 s

Against the job's margins
-------------------------

* Setup at SS at least release 1.1's: partition +48.8 ps (1.1: +5.4), top +84.3 ps (+62.0). Met.
* Hold at least +5 ps in both modes at SS, TT and FF: partition +10.9 ps, top +12.7 ps at worst.
  Met.
* Flat timing with release 1.1's margins or better: functional setup +55.3 ps at SS (+31.9) and
  shift hold +34.8 ps at SS (+29.9) met; hold at FF +10.9 ps in both modes against +11.9 ps, not met
  by 1.0 ps. The worst is a scan hop inside u_port1 that is the partition's own worst hold.
* Hold cells: partition 133.4 um2 (at most 367 um2), met; top 200.0 um2 against release 1.1's 199.6
  um2, not met by 0.4 um2.

Not covered
-----------

The release bars list no fault of the project's own ([[fault]]), so none was planted. The scan shift
simulations do not probe the lockup latches. Release 1.1's build was not rerun here; its figures come
from its own record.
