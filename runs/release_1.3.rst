Release 1.3: link clocks that start late, stray cells after dropped packets, whole sign-off of 7cd2e1b
=======================================================================================================

Release 1.3 is commit ``7cd2e1b``. Against release 1.2 it repairs two faults of the RTL, one at
each level, with their tests: a link clock that has not run since power-up (reset bridges in the
partition, commit ``18fba49``) and a cell after a packet dropped at its start (the top's ingress,
``a938ce4``). The top's routed ECO gives the memory inputs 3 ps more hold than the rest (``bdc7857``,
which no release had run), and the floorplan check finds a synchronizer's first stage behind three
reset terms (``7cd2e1b``). This record covers runs port-24 and top-30.

The release run
---------------

A clean clone of ``7cd2e1b``, with build/ a link to an empty folder, ran ``make signoff
SIGNOFF_CORES=12`` on 15 cores, and then ``signoff run --release -j 12`` on each level with its own
output folder, and ``make handoff``. A CI dry run of ``728e0d0``, whose RTL, testbench and flow are
this commit's with the testbench's +lone_quantum option and a shared power-up task added, ran beside
the release runs and passed in 2,449 s.

The lock check passed 3 of 3 and the release runs' record check 21 of 21 figures at each level
against the runs/signoff.csv that ``--record`` wrote in this run. The manifest names the working tree
as dirty, with that one file changed, which is committed with this record.

Against release 1.2's manifest, 6 of the 26 files have the same SHA-256 (the LEF abstracts and the
constraint files of both levels), and the 20 made from the layouts differ. No file was added or left
out. The partition's LEF abstract is byte for byte release 1.2's, as its outline, pins and grid did
not change.

=================================  ==========  ==================================================
Step                               Time        Result
=================================  ==========  ==================================================
``make signoff``                   6,779 s     exit 0: SIGNOFF PASS at both levels, every own
                                               check passes
``signoff run --release`` port     1,914 s     SIGNOFF PASS, 28 checks
``signoff run --release`` top      3,021 s     SIGNOFF PASS, 30 checks, levels included
``make handoff``                   385 s       26 files, manifest at commit ``7cd2e1b``
                                               (runs/release_1.3_manifest.txt)
=================================  ==========  ==================================================

A first clean run, of ``f4862b4``, was stopped 26 minutes in, during the top's layout, when a CI dry
run of the same commit failed ``make check-port``: the floorplan check found 17 synchronizer first
stages by structure against the 18 that SCAN_SYNC_FIRST names. The acknowledge synchronizer of the
XOFF crossing is now cleared by three reset terms, and the check skipped every flop whose D cone
reads more than three registers. ``7cd2e1b`` raises that limit to four. Its partition layout is the
same as the stopped run's to the last figure of the routed ECO, since the RTL and flow did not change.

The partition's routed ECO repaired 907 nets in its first functional round, read setup +32.4 ps and
hold +14.5 ps on the router's extraction, and found nothing in its later rounds. The sign-off read
+31.9 ps at SS and +14.2 ps at FF. The top's routed repair kept its second round at setup +75.8 ps
and hold +15.0 ps, short of the 85 ps setup margin, and the sign-off read +75.3 ps at SS and +13.9
ps at FF.

Figures
-------

==================================  ==================  ==================
Sign-off figure                     Release 1.2         Release 1.3
==================================  ==================  ==================
partition setup at SS, hold at FF   +48.8, +10.9 ps     +31.9, +14.2 ps
top setup at SS, hold at FF         +84.3, +12.7 ps     +75.3, +13.9 ps
top func hold at SS and TT          +25.4, +26.2 ps     +26.1, +24.7 ps
partition synthesized cells         60,727              60,558
partition placed cells, cell area   67,584, 10,579.9    67,912, 10,659.2
top synthesized cells               33,047              33,034
top placed cells, cell area         52,879, 6,344.9     52,390, 6,402.3
partition hold cells                1,599, 133.4 um2    2,001, 163.8 um2
top hold cells                      3,056, 200.0 um2    2,574, 186.1 um2
partition power (one copy)          9.103 mW            9.180 mW
top power                           162.563 mW          163.255 mW
top clock-pin slew at TT (clocks)   54.1 ps             55.1 ps
mutants caught, partition           27/30, 17/20        26/30, 18/20
mutants caught, top                 28/30, 20/20        27/30, 20/20
==================================  ==================  ==================

The partition gains 8 of the kit's reset flops (three bridges and the two answer flops), 16 in
all, which stay off the scan chains. The top's hold cells fall below release
1.1's 199.6 um2, which release 1.2 had missed by 0.4 um2.

Verdict lines
-------------

From ``make signoff``:

::

    signoff 1.6d: eqm_port (block, asap7); logs in /var/cache/eqm/rel13_build/signoff/eqm_port
    SIGNOFF PASS eqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff 1.6d: eqm_top (block, asap7); logs in /var/cache/eqm/rel13_build/signoff/eqm_top
    SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the release runs:

::

    signoff 1.6d: eqm_port (block, asap7); logs in /var/cache/eqm/rel13_build/release_eqm_port
    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  crossings    15 of 15 items passed, 190 s
    PASS  electrical   13 of 13 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  slack        42 of 42 items passed, 313 s
    PASS  corners      11 of 11 items passed, 313 s
    PASS  lvs          7 of 7 items passed, 345 s
    PASS  equiv        5 of 5 items passed, 346 s
    PASS  coverage     3 of 3 items passed, 646 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  routing      6 of 6 items passed, 1023 s
    PASS  bench        17 of 17 items passed, 1250 s
    PASS  rtl          6 of 6 items passed, 1569 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  power        5 of 5 items passed, 1737 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  exceptions   3 of 3 items passed, 1898 s
    PASS  clocks       22 of 22 items passed, 1898 s
    PASS  constrained  19 of 19 items passed, 1898 s
    PASS  sdc          22 of 22 items passed, 1900 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eqm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff 1.6d: eqm_top (block, asap7); logs in /var/cache/eqm/rel13_build/release_eqm_top
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  crossings    6 of 6 items passed, 640 s
    PASS  rtl          6 of 6 items passed, 788 s
    PASS  coverage     3 of 3 items passed, 863 s
    PASS  bench        25 of 25 items passed, 1150 s
    PASS  parasitics   3 of 3 items passed, 1163 s
    PASS  electrical   13 of 13 items passed, 1163 s
    PASS  slack        39 of 39 items passed, 1164 s
    PASS  corners      11 of 11 items passed, 1164 s
    PASS  lvs          7 of 7 items passed, 1230 s
    PASS  macros       19 of 19 items passed, 1317 s
    PASS  power        13 of 13 items passed, 1361 s
    PASS  gatesim      24 of 24 items passed, 1407 s
    PASS  ir           2 of 2 items passed, 1957 s
    PASS  routing      5 of 5 items passed, 2298 s
    PASS  clocks       22 of 22 items passed, 2543 s
    PASS  exceptions   3 of 3 items passed, 2543 s
    PASS  constrained  19 of 19 items passed, 2544 s
    PASS  sdc          30 of 30 items passed, 2548 s
    PASS  mutants      2 of 2 items passed, 2623 s
    PASS  drc          3 of 3 items passed, 3010 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of ``make signoff``, excerpts with the worst paths and pin counts left out:

::

    PASS setup/func/SS: WNS 71.4 ps, TNS 0.0 ps
    PASS hold/func/FF: WNS 13.9 ps, TNS 0.0 ps
    PASS hold/shift/SS: WNS 32.5 ps, TNS 0.0 ps
    PASS hold/shift/FF: WNS 13.9 ps, TNS 0.0 ps
    PASS insertion/core_clk/SS: 561.0 ps, at most 600
    PASS skew_across/core_clk/FF: 51.3 ps, at most 100
    PASS skew/core_clk/top/FF: 49.9 ps, at most 80
    PASS clock_slew/func/SS: worst 78.0 ps at u_port2/g_channel[18].u_channel.u_config_gate.u_icg/CLK, limit 100 ps
    PASS hold_buffers/eqm_port/SS: 2001 hold buffers and 0 delay cells, 163.75 of 10659.16 um2, 1.54%, at most 8.0%
    PASS hold_buffers/eqm_top/SS: 877 hold buffers and 1697 delay cells, 186.10 of 6402.31 um2, 2.91%, at most 10.0%
    PASS slvt/eqm_port: 5933 of 67912 cells, 8.74%, at most 35.0% (6.0% of the cell area)
    PASS slvt/eqm_top: 8637 of 52390 cells, 16.49%, at most 35.0% (11.8% of the cell area)
    PASS sync_first_setting: 18 first stages found by structure, 18 named by SCAN_SYNC_FIRST
    PASS reset_flops: 16 DFFASRHQNx1 flops, 0 of them in a chain
    PASS views/SS: 6448 of 6448 arc points within tolerance, 0 off, 0 without a flat path
    scan shift: 16 chains pass, 976 cycles, all 13942 flops at their report positions in every cycle from their first bit (7456387 comparisons)
    scan shift: 72 chains pass, 1046 cycles, all 61794 flops at their report positions in every cycle from their first bit (37396529 comparisons)
    reset: every control output known from 4.722 ns on
    reset: every control output known from 6.944 ns on
    reset-bench: 128 late clock runs, 0 failed, in 76.3 s

The reset bench's alone run gave the first calendar taken at receive edge 6 after a receive reset
and at edge 7 after a core reset (FIGURE rx_reset_calendar_edge 6, core_reset_calendar_edge 7).

Not covered
-----------

The release bars list no fault of the project's own ([[fault]]), so none was planted. The scan shift
simulations do not probe the lockup latches or the new reset flops, which are off the chains and
have no test-mode override. The edges from which a calendar is taken after a receive clock that
starts late, given in the interface, come from reading the RTL: the late receive runs present their
first calendar 24 to 71 edges after the start. The late clock runs use the same 16 seeds for each
clock in every run.
