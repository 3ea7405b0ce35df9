Runs of the partition
=====================

Each row is one run of the partition's layout flow at 8 threads, in the order in which they were
made. Runs port-1 to port-5 stop at placement (``make place-port`` and ``make timing-port``): their
timing is at the slow corner (SS) with estimated placement parasitics, ideal clocks and no timing
repair. Runs port-6 onwards are routed (``make final-port``): their WNS, TNS and hold are the
sign-off command's slack check on the routed layout, the worst over the modes and corners it times.
WNS and TNS are setup, hold is the worse of the two modes, overflow is the global route's, and DRC
is the router's count after detailed routing. Area is the design area that the flow reports, with
its utilization of the core.

=======  ============================================  ============================  ========  =========  =====================  ========  ==========  ================
Run      Design and flow                               Stage reached                 WNS (ps)  TNS (ps)   Hold (ps)              Overflow  DRC         Area (um2)
=======  ============================================  ============================  ========  =========  =====================  ========  ==========  ================
port-1   64 channels, 16 FIFO lines, 143.8 x 143.9 um  detailed placement            -41.3     -392.4     -30.1 (shift)          0.0993    not routed  12,271 (61%)
port-2   40 channels, 16 FIFO lines, 128.6 x 128.5 um  detailed placement,           not run   not run    not run                0.0996    not routed  9,672 (61%)
                                                       supply check failed
port-3   as port-2, lockup latch supplies connected    detailed placement,           +21.3     0          -64.2 (shift)          0.0996    not routed  9,672 (61%)
                                                       check-port passed   
port-4   40 channels, 20 FIFO lines, 131.9 x 131.8 um  detailed placement,           -15.9     -21.5      -28.0 (shift)          0.0992    not routed  10,153 (60%)
                                                       check-port passed   
port-5   as port-4, RTL at commit 101a2ec              detailed placement            -21.4     -78.7      -51.4 (shift)          not read  not routed  10,207 (61%)
port-6   58,522 cells (06bbde8), stock clock tree      routed, no ECO, sign-off      +6.4      0          -206.9 (shift)         18        0 (router)  11,144 (66%)
                                                                                                                                 tracks
port-7   as port-6, SLVT tree, M5 clock wires, ECO     routed, sign-off              -14.7     -58.5      +8.6 (shift)           not kept  0 (router)  10,988 (65%)
         in func then shift
port-8   58,630 cells (8f5400c), ECO in func, shift    routed (final-port),          +3.9      0          +3.6 (func)            43        0 (router)  11,008 (65%)
         and func again                                sign-off slack passed                                                     tracks
port-9   58,797 cells (bbf3831), ECO wires from SPEF,  routed (final-port),          +0.7      0          +5.7 (func)            52        0 (router)  11,182 (66%)
         core input registers padded per corner        sign-off slack passed                                                     tracks
port-10  as port-9, shift D-pin hold cut, resets held  routed (final-port),          +7.2      0          +0.1 (func)            not read  0 (router)  10,969 (65%)
         in shift, SLVT pads (constraints d064d69)     sign-off slack passed
port-11  as port-10, shift input cut without the       routed (final-port), whole    +7.2      0          +0.1 (func)            not read  0 (router)  10,969 (66%)
         clock ports (26ad9f1), 8 threads              sign-off PASS at e4711bf
port-12  release 1.0 (ed0f669), clean checkout,        routed (final-port), whole    +7.2      0          +0.1 (func)            not read  0 (router)  10,969 (66%)
         8 threads                                     sign-off and release PASS
port-13  60,727 cells, TX reset ECO (c06db07), ECO     routed (final-port),          +5.4      0          -0.6 (func)            not read  0 (router)  11,182 (66%)
         scripts of 1.0                                sign-off slack failed
port-14  as port-13, buffers to SLVT before a pad      routed (final-port),          +5.4      0          -0.5 (func)            not read  0 (router)  11,182 (66%)
                                                       sign-off slack failed
port-15  as port-14, a pad for each 6 ps of hold       routed (final-port),          +5.4      0          +6.5 (func)            not read  0 (router)  11,182 (66%)
         missed (3313d67)                              sign-off slack passed
port-16  release 1.1 (13378b0), clean checkout,        routed (final-port), whole    +5.4      0          +6.5 (func)            not read  0 (router)  11,182 (66%)
         8 threads                                     sign-off and release PASS
port-17  port-16, all scan flops stitched again by     routed (final-port),          +3.1      0          +3.4 (func)            not read  0 (router)  not read
         clock leaf after the tree (641f8b5)           sign-off slack only
port-18  as port-17, rd_rdata and rd_rvalid hold       routed (final-port),          +50.2     0          +14.7 (func)           not read  0 (router)  10,583 (63%)
         budgets 50 and 25 ps (6a8efd4)                sign-off slack only
port-19  as port-18, long new hops buffered            routed (final-port)           not run   not run    not run                not read  0 (router)  10,576 (63%)
port-20  chains stitched again within each chain,      routed (final-port),          +46.3     0          +11.1 (func)           not read  0 (router)  10,628 (63%)
         ends kept (8d00050)                           sign-off slack only
port-21  as port-20, core inputs held from -25 ps      routed (final-port), ECO's    +45.8     0          +11.2 (func)           not read  0 (router)  10,643 (63%)
         (40b1277)                                     own figures (SS, FF)
port-22  port-21 (40b1277), clean checkout,            routed (final-port), whole    +48.8     0          +10.9 (func)           not read  0 (router)  10,580 (63%)
         make signoff                                  sign-off FAIL (sdc)
port-23  release 1.2 (2b0947b), clean checkout,        routed (final-port), whole    +48.8     0          +10.9 (func)           not read  0 (router)  10,580 (63%)
         port-22's layout again                        sign-off and release PASS
port-24  release 1.3 (7cd2e1b), reset bridges and      routed (final-port), whole    +31.9     0          +14.2 (func)           not read  0 (router)  10,659 (64%)
         answer flops, clean checkout                  sign-off PASS
port-25  3ae9854, closing state on the link side's     routed (final-port), whole    +45.4     0          +14.0 (func)           not read  0 (router)  10,625 (64%)
         reset alone, clean checkout                   sign-off PASS, views off
port-26  as port-25, input port buffers at their pins  routed (final-port), views    +27.8     0          +13.2 (func)           not read  0 (router)  10,615 (63%)
         (working copy of 6abacd8 on 95a8264)          check passed; the flow's
                                                       final report's figures
port-27  6abacd8, clean checkout, 8 threads            routed (final-port), whole    +24.0     0          +12.9 (func)           not read  0 (router)  10,616 (63%)
                                                       sign-off PASS
=======  ============================================  ============================  ========  =========  =====================  ========  ==========  ================

Port-1 is the first placement, at 64 channels, from which the channel count of 40 was chosen.
The runs that decided something have a record of their own: "port-2: lockup latch without
supplies" covers the placed partition's first checks, and "port-4: floorplan at 40 channels and
20 FIFO lines" the floorplan's derivation and its placed timing.

Runs of the top
===============

Each row is one run of the top's layout flow (``make place-top`` and, where reached, ``make
gr-top`` at 8 threads) on stand-in views of a placed partition, so every figure is an estimate.
WNS and TNS are the functional mode's setup at SS with placement parasitics and ideal clocks,
after the flow's post-placement repair where it was run (as placed otherwise), and hold is the
worse of the two modes at the same point. Overflow is the global route's, in tracks over the
derated capacity. Area is the placed standard cell area after detailed placement.

======  ============================================  ============================  ========  =========  =========  ==========  ==========  ==========
Run     Design and flow                               Stage reached                 WNS (ps)  TNS (ps)   Hold (ps)  Overflow    DRC         Area (um2)
======  ============================================  ============================  ========  =========  =========  ==========  ==========  ==========
top-1   64-channel stand-in, die 330.0 x 617.8 um,    detailed placement            -753.9    -265,686   +27.9      not run     not routed  9,222
        one read tree region (as placed)
top-2   as top-1, read drivers kept by their pins     detailed placement,           -286.1    -29,807    +15.0      not run     not routed  9,701
                                                      placement repair
top-3   as top-1, read tree gates kept by bank rows   global route failed           -51.8     -4,024     +20.5      51,593      not routed  9,655
top-4   40-channel stand-in, die 314.9 x 555.1 um,    global route, reroute after   -14.9     -48.8      +13.9      4,721       not routed  9,234
        link nets left alone                          repair failed
top-5   as top-4, 40 um bank channel                  global route                  -73.4     -5,662     +19.2      5,197       not routed  9,148
top-6   as top-4, synthesis with the partition's      global route                  +12.4     0          +16.2      4,285       not routed  9,264
        view, no repair before the reroute
top-7   the partition's own views (port-5), die       detailed placement,           -316.2    -1,485.8   +13.6      not run     not routed  not read
        317.952 x 568.080 um, commit 6f4896b          placement repair
top-8   port-5's views with 2 fF clock pins, trees    detailed route; figures at    -127.9    -3,364.9   -30.7      110         0           not read
        and ECO scripts, commits 06bbde8 to 7e6e19d   global route, flow's own                             (shift)
top-9   the routed partition's views of 03:28,        GDS; sign-off figures with    -17.4     -44.2      -24.3      167         0           not read
        32,930 cells, commit 7e6e19d                  the views of 04:15                                   (shift)
top-10  partition views of 05:04 (RTL bbf3831),       GDS; sign-off figures with    -3.3      -3.3       +14.5      89          0           6,384
        33,045 cells, commit 17388c8, 8 threads       the views of 05:33
top-11  final partition views of 05:32,               GDS; sign-off figures         -23.0     -32.7      +9.0       628         0           6,379
        33,041 cells, commit 76065f4, 8 threads
top-12  as top-11, 6 um east strip for the link       GDS; sign-off figures         +28.5     0          +5.3       692         0           6,483
        port buffers, commit 8b6679d, 6 threads
top-13  port-10's views, memory grids (aa15c6c),      GDS; sign-off slack only      -24.3     -41.6      +9.4       not read    0           not read
        constraints d064d69, 8 threads
top-14  port-11's views, 25 ps setup margin in the    GDS; sign-off slack only      +2.6      0          +9.3       not read    0           6,404
        routed ECO (a2a7fb4), 8 threads
top-15  as top-14, memory clock wires in pieces of    GDS; whole sign-off PASS at   +44.8     0          +7.4       not read    0           6,410
        100 um (e4711bf), 8 threads                   e4711bf
top-16  release 1.0 (ed0f669), clean checkout,        GDS; whole sign-off and       +44.8     0          +7.4       not read    0           6,410
        port-12's views, 8 threads                    release PASS
top-17  port-13's views, 33,007 cells, scripts of     GDS; sign-off slack failed    -107.1    -4,939     +9.5       not read    0           not read
        1.0, 8 threads
top-18  as top-17, memory clock branches of BUFx16f   GDS; flow's own figures       +26.2     0          +15.1      not read    0           not read
top-19  port-15's views, BUFx16f branches and the     GDS; sign-off slack passed    +62.0     0          +11.9      not read    0           not read
        FF delay step (87659b3), 8 threads
top-20  release 1.1 (13378b0), clean checkout,        GDS; whole sign-off and       +62.0     0          +11.9      not read    0           6,365
        port-16's views, 8 threads                    release PASS
top-21  port-18's views, top's chains stitched        GDS; sign-off slack only,     +39.1     0          +5.3       not read    0           not read
        again by leaf, scan_out ports cut             scan shift failed
top-22  as top-21, partitions' scan ports kept        GDS; sign-off slack only      +18.6     0          +5.1       not read    0           6,399
top-23  as top-22, barred cells kept out of the       GDS; sign-off slack only      +13.8     0          +6.6       not read    0           6,477
        routed ECO (not kept)
top-24  port-20's views, chains stitched again        GDS; sign-off slack only      +65.0     0          +9.1       not read    0           6,336
        within each chain (7f6e392), 8 threads
top-25  port-22's views, 40b1277, clean checkout,     GDS; whole sign-off FAIL      +35.8     0          +9.9       not read    0           6,247
        8 threads                                     (clocks, levels)
top-26  as top-25, routed repair to 60 ps of setup    GDS; sign-off slack only      +42.0     0          +8.9       not read    0           6,249
        (not kept)
top-27  port-22's views, setup 85 ps and hold 18 ps   GDS; sign-off slack and       +75.2     0          +6.1       not read    0           6,504
        in the routed ECO, far leaf registers         clocks passed, electrical
        buffered (working copy before 2b0947b)        failed (1 pin)
top-28  release 1.2 (2b0947b), clean checkout,        GDS; whole sign-off and       +84.3     0          +12.7      not read    0           6,345
        port-23's views, 8 threads                    release PASS
top-29  port-22's views, hold 15 ps and 3 ps more     GDS; sign-off slack and       +83.7     0          +12.7      not read    0           6,272
        at the memory clock pins (bdc7857)            electrical only
top-30  release 1.3 (7cd2e1b), clean checkout,        GDS; whole sign-off PASS      +75.3     0          +13.9      not read    0           6,402
        port-24's views, ingress drop state
top-31  3ae9854, clean checkout, port-25's views      GDS; whole sign-off PASS,     +66.4     0          +5.9       not read    0           6,378
                                                      own clock check FAIL
top-32  as top-31, delay buffers for memories early   GDS; sign-off slack,          +64.0     0          +4.9       not read    0           6,381
        at SS (cfbc0d8), 8 threads                    clocks, electrical and own
                                                      clock and flat checks only
top-33  6abacd8, clean checkout, port-27's views,     GDS; whole sign-off PASS      +72.0     0          +12.7      not read    0           6,341
        8 threads
======  ============================================  ============================  ========  =========  =========  ==========  ==========  ==========

The records: "Top floorplan from the partition's outline" gives the die's derivation, "Read trees
and link ports of the first top placements" covers runs top-1 to top-3, and "Top placement and
global route with the 40-channel partition" covers runs top-4 to top-6 with the review's
allocation, read-bus and pass-through figures. "Top placement on the partition's own views"
covers top-7, and "Top layout with an east strip for the link ports" covers top-12. "Closure
round 1" covers port-10 and top-13, "Closure round 2" covers port-11, top-14 and top-15, and
"Release 1.0" covers port-12 and top-16, and "Release 1.1" covers port-13 to port-16 and top-17
to top-20. "Hold cell recovery" covers port-17 to port-22, top-21 to top-27 and top-29, "Release 1.2"
covers port-23 and top-28, and "Hold cells of release 1.1 by the check that they serve" and "Hold
cells of release 1.2 by the check that they serve" classify the releases' hold cells. "Release
1.3" covers port-24 and top-30, and "Closing order: whole sign-off of 3ae9854" covers port-25,
top-31 and top-32, and "Release 1.4" covers port-26, port-27 and top-33.

Runs of the testbench
=====================

The layout tables above do not fit these runs, which are runs of the top-level testbench and of
sign-off's mutant check on it.

=====================================  ========================  ==========================================
Run                                    RTL commit                Result
=====================================  ========================  ==========================================
workload, TX FIFO at 16 lines          working copy before       ``link_gbps`` 93.652 (scratch run, log
                                       249d035, room fix in      not kept)
sign-off bench, TX FIFO at 20 lines    085c304                   24 of 24 items passed, ``link_gbps``
                                                                 98.509
mutant check, top                      be5d756                   failed: 23 of 30 caught (target 85%),
                                                                 16 of 20 in control logic (target 70%)
mutant check, partition                0d4f0aa                   failed: 19 of 30 caught (target 85%),
                                                                 14 of 20 in control logic (target 70%)
mutant check, top, second              3d79ba7                   failed: 24 of 30, 16 of 20
mutant check, partition, second        3d79ba7                   failed: 23 of 30, 14 of 20
mutant check, top, in CI               3a3712a                   open: 25 of 30, 17 of 20
mutant check, partition, in CI         3a3712a                   passed: 27 of 30, 16 of 20
mutant check, top, third               bdad854                   passed: 26 of 30, 17 of 20
mutant check, partition, third         bdad854                   passed: 27 of 30, 16 of 20
mutant check, top, TX reset ECO        00b2d45                   passed: 26 of 30, 20 of 20 (top 1 and 17
                                                                 in the changed logic survive)
mutant check, top, release 1.1         64ab3dd                   passed: 28 of 30, 20 of 20
mutant check, partition, release 1.1   64ab3dd                   passed: 27 of 30, 17 of 20
=====================================  ========================  ==========================================

The records: "TX FIFO depth for back-to-back 256-byte bursts" covers the first two runs, and "Mutant
check of the testbench, first run" the mutant checks and the tests added after them.
