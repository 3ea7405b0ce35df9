Release 1.0: whole sign-off and release bars of ed0f669
=======================================================

Release 1.0 is commit ``ed0f669``. Against ``e4711bf``, whose whole sign-off closed round 2, it adds
the shared testbench harness, the two link-read assertions in the top's RTL with their self-test,
and documents. The layouts are runs port-12 and top-16.

The run
-------

A clean clone of ``ed0f669``, with build/ a link to an empty folder, ran ``make signoff`` and then ``signoff run --release`` on each level with its own output
folder, and then ``make handoff``. Two helpers' test runs shared the machine for most of the
layout and sign-off steps, so the times are longer than on an idle machine.

=================================  ==========  ==================================================
Step                               Time        Result
=================================  ==========  ==================================================
``make signoff``                   7,671 s     exit 0: SIGNOFF PASS at both levels, every own
                                               check passes
``signoff run --release`` port     1,183 s     SIGNOFF PASS, 28 checks
``signoff run --release`` top      2,934 s     SIGNOFF PASS, 30 checks, levels included
``make handoff``                   254 s       26 files, manifest at commit ``ed0f669``, clean tree
=================================  ==========  ==================================================

The lock check passed (2 of 2), where the runs of ``e4711bf`` had found nothing to compare (N/A).
``--record`` left runs/signoff.csv unchanged, and the
release runs' record check passed 21 of 21 figures at each level.

Both levels' synthesized netlists, final netlists, SPEF, LEF and timing views are byte for byte those
of the ``e4711bf`` build (the hand-off manifests' SHA-256). The GDS files and the hold-buffer reports
differ in their digests; the reports differ only in the path of the DEF that they name, and the GDS
were not compared further. Every figure of the sign-off and of the own checks equals the
``e4711bf`` run's, so the figure table of closure round 2 stands for this release.

Verdict lines
-------------

From ``make signoff``:

::

    signoff 1.6d: eqm_port (block, asap7); logs in /var/cache/eqm/rel_build/signoff/eqm_port
    SIGNOFF PASS eqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff 1.6d: eqm_top (block, asap7); logs in /var/cache/eqm/rel_build/signoff/eqm_top
    SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the release runs:

::

    signoff 1.6d: eqm_port (block, asap7); logs in /var/cache/eqm/rel_build/signoff_release/eqm_port
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        33 of 33 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 540 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  gatesim      24 of 24 items passed, 935 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eqm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff 1.6d: eqm_top (block, asap7); logs in /var/cache/eqm/rel_build/signoff_release/eqm_top
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 557 s
    PASS  coverage     3 of 3 items passed, 577 s
    PASS  slack        39 of 39 items passed, 814 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  mutants      2 of 2 items passed, 2386 s
    PASS  drc          3 of 3 items passed, 2928 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS eqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of ``make signoff``, excerpts with the worst paths and pin counts left out:

::

    PASS setup/func/SS: WNS 33.3 ps, TNS 0.0 ps
    PASS hold/func/FF: WNS 7.5 ps, TNS 0.0 ps
    PASS hold/shift/SS: WNS 35.1 ps, TNS 0.0 ps
    PASS insertion/core_clk/SS: 525.0 ps, at most 600
    PASS skew_across/core_clk/FF: 97.4 ps, at most 100
    PASS hold_buffers/eqm_port/SS: 8982 hold buffers and 0 delay cells, 701.69 of 10969.34 um2, 6.40%, at most 8.0%
    PASS hold_buffers/eqm_top/SS: 890 hold buffers and 2454 delay cells, 222.69 of 6409.72 um2, 3.47%, at most 10.0%
    PASS slvt/eqm_top: 10845 of 53452 cells, 20.29%, at most 35.0%
    PASS views/SS: 6448 of 6448 arc points within tolerance, 0 off, 0 without a flat path
    scan shift: 16 chains pass, 976 cycles, order checked in the last 16
    scan shift: 72 chains pass, 1045 cycles, order checked in the last 16

Not covered
-----------

The release bars list no fault of the project's own ([[fault]]), so none was planted. The scan shift
simulations check the chain order in the last 16 flops of each chain only. The testbench cases of
``7cf0972``, which came after the release, were not part of this run.
