Closure round 2: the top's setup, the shift sessions, crossings and the memories' clock skew
============================================================================================

This round took the top from a setup miss to the whole sign-off. The layouts are run top-14 (the top
with a 25 ps setup margin in its routed ECO, ``a2a7fb4``), run top-15 (the memories' clock wires cut
into pieces of 100 um, ``e4711bf``) and run port-11 (the partition's final stage again at
``26ad9f1``, whose only change was the shift SDC; its figures equal port-10's). All were made with
``make final-port views-port`` and ``make final-top`` at 8 threads. Top-15 and port-11 are the
layouts of the whole sign-off run below.

The top's setup at SS
---------------------

Top-13 missed setup at SS by 24.3 ps on five reads from data banks 6 and 7 into the partitions,
where the router's last round read +0.8 ps. Reading the same path on the same database with the
router's SPEF and with the sign-off's showed where the 21.5 ps came from: the data path differed by
3 ps, and the clock to u_data_bank6 arrived 18 ps later in the sign-off (497.2 against 478.8 ps). Its
two long clock wires (head to middle buffer, middle to tail) were each 10 ps slower in the sign-off's
extraction. Over the 68 endpoints that both extractions put within 60 ps of zero, the difference ran
from -27.8 to +30.8 ps: memory reads read worse in the sign-off, memory address and write inputs
better, both from the later memory clock.

The routed ECO now repairs setup to 25 ps above zero. On top-14 the router read +26.3 ps and the
sign-off's slack check +2.6 ps (``--only slack,electrical,clocks,sdc,constrained,exceptions``), with
hold +9.3 ps at FF.

Shift sessions that did not end
-------------------------------

The partition's constrained, sdc and exceptions checks stopped after 60 minutes: the shift session at
SS had not ended. Its facts file showed it in the clock-pin loop, 9,549 of 13,876 registers done. The
shift SDC cut the paths from ``[all_inputs]`` to the scan flops' D pins, and the clock ports are
inputs, so every clock arrival carried the exception's state. With ``[all_inputs -no_clocks]`` the
partition's slack check took 286 s. Its constrained check then passed (the 400 inputs of port-10
keep their hold checks), and so did the top's sdc check in shift, which was the open row of top-12.

Crossings
---------

Both levels listed the raw resets as "other" crossings in shift. Since closure round 1 holds them
released in that mode, no crossing starts from them there, and the whole run of the partition failed
crossings on an entry that matched nothing. The entries are gone, and crossings passes at both levels
(``--only crossings``).

The memories' clock skew
------------------------

``make check-clocks`` on top-14 failed the top's own core_clk skew at TT (86.2 ps) and FF (92.3 ps),
with 78.5 ps at SS (limit 80). The extremes were memory clock pins. From SS to FF the registers'
median arrival fell from 485.5 to 266.3 ps, while u_data_bank6 went from 497.1 to 323.6 ps, 12 ps
after the registers at SS and 57 ps after them at FF, because the delay of its two long clock wires
does not scale with the cells. The post-CTS script chose each memory's feed at the slow corner
only, and its session has no fast corner to aim at.

A first attempt to aim at both corners found only the slow corner's paths in the post-CTS session and
was taken back. The fix that landed cuts each memory's clock wire into pieces of at most 100 um with a
repeater between them. The memory pins' arrivals, by the sign-off's parasitics of top-15 before the
whole run:

=========  ======================  ======================
Corner     Top-14, spread (ps)     Top-15, spread (ps)
=========  ======================  ======================
SS         78.4                    70.1
TT         86.2                    70.3
FF         92.4                    75.3
=========  ======================  ======================

The top's setup at SS rose to +44.8 ps (router +57.1 ps), and hold at FF is +7.4 ps.

Whole sign-off
--------------

``make signoff`` ran from a clean clone of ``e4711bf`` with an empty build folder, in 82 minutes on
15 cores (layouts at 8 threads, the sign-off at 8 cores). A first clean run of ``aed0d6a`` was
stopped after the partition's sign-off, which failed only crossings (above); its top layout was the
one that top-15 replaced.

=====================================  =========================================================
Item                                   Result
=====================================  =========================================================
eqm_port                               SIGNOFF PASS, 26 checks; setup +7.2 ps (SS), hold +0.1 ps
                                       (FF), IR 0.33%, cell area 10,969 um2
eqm_top                                SIGNOFF PASS, 28 checks, levels included; setup +44.8 ps
                                       (SS), hold +7.4 ps (FF), IR 1.24% (8.7 mV), 163.7 mW
flat timing, both modes, SS/TT/FF      func setup +33.3 ps at SS, hold +7.5 ps at FF; shift hold
                                       +35.1 ps at SS, +7.5 ps at FF
core_clk                               525.0 ps insertion (SS); skew 97.4 ps across levels (FF),
                                       75.3 ps in the top (FF), 32.8 ps in a partition (SS)
clock-path slew                        81.1 ps at SS, 56.9 ps at TT, 55.3 ps at FF
hold buffers and delay cells           6.40% (partition), 3.47% (top)
SLVT                                   7.25% (partition), 20.29% (top) of cells
partition views against flat           6,448 arc points within 5 ps at SS, TT and FF
scan shift, four-state reset           16 and 72 chains shift; control outputs known at 9.2 ns
reset bench                            5 runs pass
=====================================  =========================================================

The verdict lines of the two runs, from the log of ``make signoff``:

::

    signoff 1.6d: eqm_port (block, asap7); logs in build/signoff/eqm_port
    PASS  slack        33 of 33 items passed, 246 s
    PASS  gatesim      24 of 24 items passed, 779 s
    PASS  drc          3 of 3 items passed, 787 s
    PASS  ir           2 of 2 items passed, 911 s
    PASS  clocks       22 of 22 items passed, 918 s
    PASS  sdc          22 of 22 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 1001 s
    SIGNOFF PASS eqm_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    signoff 1.6d: eqm_top (block, asap7); logs in build/signoff/eqm_top
    PASS  slack        39 of 39 items passed, 797 s
    PASS  gatesim      24 of 24 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1032 s
    PASS  clocks       22 of 22 items passed, 1757 s
    PASS  sdc          30 of 30 items passed, 1762 s
    PASS  mutants      2 of 2 items passed, 2301 s
    PASS  drc          3 of 3 items passed, 2672 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS eqm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The sign-off's figures are in runs/signoff.csv (``--record``). ``make handoff`` on the same build
wrote 26 files with their manifest. The skew across levels (97.4 ps at FF, limit 100) and the
partition's hold at FF (+0.1 ps) are the smallest margins left.

Review figures
--------------

``make review-top`` on that run's layout and parasitics gives the rows R3-1 and R3-4 of the design
review their routed figures.

==============================  ===========================================================
Group                           Run top-15
==============================  ===========================================================
link returns, by bank (SS)      +185.5 ps (bank 6) to +270.0 ps (bank 3), into u_port0
data reads, by bank (SS)        +44.8 ps (bank 7) to +208.5 ps (bank 2)
stage 2 to dn_out               setup +128.4 ps at SS, hold +43.2 ps at FF
dn_in to stage 1                setup +127.7 ps at SS, hold +85.3 ps at FF
spine M7                        72.3 mm on 2,647 nets; at most 232 of 468 tracks in use
==============================  ===========================================================

Not run
-------

``signoff run --release`` at either level, so release 1.0 is not cut.
