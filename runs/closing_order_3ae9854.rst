Closing order: whole sign-off of 3ae9854
========================================

Commit ``3ae9854`` is release 1.3 with one change of the partition's RTL (``15697b8``): the link
output's closing state starts only on the link side's own reset, so that a TX reset no longer sends
a closing burst before the link side's idle lines (review case R4-5). It also holds the reset
bench's run tx_reset_order and the stricter closing rule of the link monitor (``3ae9854``), and the
corrected XOFF edge table (``51b3a08``). This record covers runs port-25 and top-31. The sign-off
command passed at both levels, and two of the project's own checks failed, so no release was cut.

The run
-------

A clean clone of ``3ae9854``, with build/ a link to an empty folder, ran ``make signoff
SIGNOFF_CORES=12`` on 15 cores. It exited with 2 after 7,970 s. A first clean run, of ``15697b8``
(the RTL change alone), was stopped in the top's sign-off once its partition had passed. Its
partition netlist after the routed ECO is byte for byte that of this run, as synthesis and the flow
repeat exactly at 8 threads and the later commits change only the testbench and documents.

=================================  ==========  ==================================================
Step                               Time        Result
=================================  ==========  ==================================================
``make signoff``                   7,970 s     exit 2: SIGNOFF PASS at both levels, own checks
                                               check-clocks and check-views fail
``signoff run --release``          not run     both levels started and stopped after 17 minutes
                                               when the own checks had failed
``make handoff``                   not run
=================================  ==========  ==================================================

The partition's routed ECO repaired 1,197 nets in its first functional round (376 hold buffers) and
read setup +46.2 ps at the slow corner and hold +14.3 ps at the fast one, and its later rounds found
nothing to repair. The sign-off read +45.4 ps at SS and +14.0 ps at FF. The top's routed repair kept
its third functional round at setup +73.7 ps and hold +15.1 ps on the router's extraction, and the
sign-off read +66.4 ps at SS and +5.9 ps at FF.

Failing checks
--------------

::

    FAIL skew/core_clk/top/SS: 92.8 ps, at most 80; 4865 pins, 496.1 to 588.9 ps (u_data_bank7.u_macro/clk to u_data_bank1.u_macro/clk)
    FAIL views/SS: 6418 of 6448 arc points within tolerance, 30 off, 0 without a flat path
    FAIL views/TT: 6418 of 6448 arc points within tolerance, 30 off, 0 without a flat path
    FAIL views/FF: 6418 of 6448 arc points within tolerance, 30 off, 0 without a flat path

The top's core_clk skew at SS is set by two memories. The post-CTS step aims each memory's clock
branch at the registers' mean arrival before the branches are built (537.8 ps in this run), while
the registers' mean after the far-leaf buffers, the restitch and detailed placement is 556.8 ps.
u_data_bank7's best branch reached 497.6 ps at SS and 304.1 ps at FF on placement parasitics,
57 ps before the registers' mean at SS but 18.8 ps before it at FF, just inside the 20 ps lead that
lets the step add delay buffers, which it tests at FF only. u_data_bank1 was estimated at 559.8 ps
and the sign-off read 588.9 ps on its routed branch of two repeaters. In release 1.3 the same range
was 506.2 to 561.0 ps (54.8 ps). The top's hold at FF fell from +13.9 ps to +5.9 ps on a path into
u_data_bank4's data input, whose clock arrives late on its branch of three repeaters.

The partition's views check finds the setup arcs of 14 xoff_calendar bits and of reg_valid 5.5 to
7.2 ps below flat timing, the same at every corner (tolerance 5 ps). In release 1.3 the worst
setup arcs were 4.1 ps off (xoff_calendar[34]) and 4.0 ps (scan_in[13]). All 30 are at the table's
second point, an input transition of 80 ps, and at the first point, 0 ps, the view and flat timing
agree to 0.01 ps (xoff_calendar[56] at SS: 124.08 ps both, then 132.59 ps in the view against
139.75 ps flat). The view so takes less from a slow input edge than flat timing does on these pins.
Why that grew with this layout was not found, and the paths from these pins were not read.

Figures
-------

==================================  ==================  ==================
Sign-off figure                     Release 1.3         3ae9854
==================================  ==================  ==================
partition setup at SS, hold at FF   +31.9, +14.2 ps     +45.4, +14.0 ps
top setup at SS, hold at FF         +75.3, +13.9 ps     +66.4, +5.9 ps
flat func setup SS, hold FF         +71.4, +13.9 ps     +61.6, +5.9 ps
flat shift hold at SS               +32.5 ps            +34.7 ps
core_clk insertion at SS            561.0 ps            588.9 ps
core_clk skew in the top, SS / FF   54.8, 49.9 ps       92.8 (FAIL), 67.6 ps
core_clk skew across levels, FF     51.3 ps             67.6 ps
partition synthesized cells         60,558              60,153
partition placed cells, cell area   67,912, 10,659.2    67,440, 10,624.6
top synthesized cells               33,034              32,927
top placed cells, cell area         52,390, 6,402.3     52,285, 6,378.3
partition hold cells                2,001, 163.8 um2    2,007, 165.7 um2
top hold cells                      2,574, 186.1 um2    2,086, 157.2 um2
partition power (one copy)          9.180 mW            9.259 mW
top power                           163.255 mW          163.653 mW
static IR drop, partition and top   0.31%, 1.11%        0.31%, 1.22%
mutants caught, partition           26/30, 18/20        26/30, 18/20
mutants caught, top                 27/30, 20/20        27/30, 20/20
coverage, partition (lines, br.)    99.60%, 98.77%      99.60%, 98.77%
==================================  ==================  ==================

The mutant survivors are those of release 1.3 under the same numbers. The own checks that passed:
flat timing in both modes at SS, TT and FF, every other clock check (clock-pin slew at most 82.2 ps
at SS), hold cells and SLVT share at both levels, the floorplan, link port and scan D checks, the
scan shift simulations of all 16 partition chains and 72 top chains, the reset simulations of both
levels, and the reset bench (seven runs, tx_reset_order with 191 closing bursts, and the 128 late
clock runs).

Verdict lines
-------------

::

    SIGNOFF PASS eqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS setup/func/SS: WNS 61.6 ps, TNS 0.0 ps
    PASS hold/func/FF: WNS 5.9 ps, TNS 0.0 ps, worst path u_ingress.s2_data[157]$_DFF_P_/QN -> u_data_bank4.u_macro/wd_in[157]
    PASS insertion/core_clk/SS: 588.9 ps, at most 600
    PASS skew_across/core_clk/SS: 92.8 ps, at most 100
    PASS hold_buffers/eqm_port/SS: 2007 hold buffers and 0 delay cells, 165.73 of 10624.61 um2, 1.56%, at most 8.0%
    PASS hold_buffers/eqm_top/SS: 1180 hold buffers and 906 delay cells, 157.17 of 6378.30 um2, 2.46%, at most 10.0%
    reset-bench: tx_reset_order pass in 6.1 s
    reset-bench: 128 late clock runs, 0 failed, in 141.5 s

Top-32: memory delay buffers at SS
----------------------------------

The post-CTS step now also gives a memory more than 30 ps before the registers' mean at SS its
delay buffers (``cfbc0d8``). Run top-32 is ``3ae9854`` with that change, on port-25's views, from
placement at 8 threads, and ran the sign-off's parasitics, slack, electrical and clocks checks and
``make check-clocks``, ``check-flat`` and ``check-cells``, all passing. u_data_bank7 and
u_data_bank6 took one delay buffer each, at 528.2 and 543.9 ps at SS on placement parasitics.

=================================  ==================  ==================
Figure                             top-31              top-32
=================================  ==================  ==================
core_clk skew in the top, SS       92.8 ps (FAIL)      62.0 ps
core_clk skew in the top, TT, FF   78.4, 67.6 ps       61.3, 65.8 ps
core_clk skew across levels, SS    92.8 ps             85.8 ps
earliest top core_clk pin at SS    496.1 ps (bank 7)   526.6 ps (bank 0)
top setup at SS, hold at FF        +66.4, +5.9 ps      +64.0, +4.9 ps
top hold cells                     157.2 um2           160.5 um2
top placed cells, cell area        52,285, 6,378.3     52,304, 6,380.9
=================================  ==================  ==================

The latest pin is still u_data_bank1's at 588.6 ps, and the top's hold at FF is set by u_data_bank4's
data inputs in both runs. The partition, and so its views check, is the same as in port-25.

Not done
--------

No release was cut, and the release runs and the hand-off were not completed. No whole sign-off
has run with ``cfbc0d8``, and no change was tried for the views check. runs/signoff.csv is the record that ``--record`` wrote in
this run.
