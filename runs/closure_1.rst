Closure round 1: shift-mode constraints, clock-path slew, the top's memory grid
===============================================================================

This round worked on the top's two sign-off misses of run top-12, the flat shift-mode hold miss, a
clock-path slew limit, and the partition's setup margin. The layouts are run port-10 (partition,
``make final-port views-port`` at 8 threads, constraints of ``d064d69``) and run top-13 (top,
``make final-top`` at 8 threads on port-10's views, grid of ``aa15c6c``, 15 minutes from the netlist
to GDS). Neither level has had a whole sign-off run in this round. The figures below come from
``signoff run --only`` runs, each named with its checks, and from the project's own checks run by
hand on the netlists and parasitics of the whole runs of port-9 and top-12.

Flat shift-mode hold
--------------------

The flat view of port-9 and top-12 failed shift hold at SS by -138.6 ps (TNS -31,147 ps). A
classification of every failing endpoint found 292, all of them the D pin of an SDFHx1 scan flop,
73 in each partition, the worst from partition 3's TX FIFO read pointer into its core_clk
synchronizer. In shift the scan enable deselects D. The kit's scan flop views condition their D
checks on SE low but also carry an unconditioned default arc, which the timer keeps, so the shift
SDC of both levels now cuts hold at those D pins and the paths from the inputs to them. Setup between
registers stays as the bound on the crossings, which the sign-off's constrained check asks for.
``make check-scan-d`` proves the cut: every SDFH cell sees SE at 1 (13,876 flops in the partition,
61,528 flat), and it fails on an SDC that holds scan_en low.

With the cut, flat shift hold passed at SS (+37.1 ps) and failed at FF (-37.0 ps) on the raw link
resets' removal at the core-side reset synchronizers. The top's core tree brings core_clk to the
partitions' pins 136 to 171 ps after the link clock at FF, which the partition cannot see. Two
attempts to give the partition that arrival as source latency on core_clk in its shift SDC failed:
at 295 ps its shift hold repair padded the reset paths so far that the functional one-period bound
missed by 311.6 ps at SS, and at 180 ps by 171.7 ps. The third fix holds every raw reset released
in shift, which is what the tester and the scan shift simulation do, so the synchronizers see no
reset edge in this mode. Flat timing has not been run again on the new layouts.

The top's shift budgets
-----------------------

The sign-off read the top's 1,332 link ports against core_clk's mean arrival (459.5 ps). Its audit
of the shift mode showed why. The raw link resets were clocked tester inputs on their link clock,
and their paths reach core_clk registers through the partition's view (the core-side
synchronizers), which paired each link clock with core_clk. The top has no register of any link
clock, so every port of that clock was read against the partner's arrival. In the functional mode
the resets are bounded crossings and pair nothing. With the resets held in shift, ``make
check-link-ports`` on the top-12 netlist shows every link port's paths reaching only its own link
clock's registers, with budgets of [0, 2000] ps against that clock's edge, since the top has no
register of it. The sign-off's sdc check has not been run again on the top.

Clock-path slew
---------------

Both modes' SDC at both levels set 100 ps on every clock path. The memories' clock tables end at
227 ps, and the sign-off holds register clock pins to 60 ps at TT, which is about 90 ps at SS. On the
top-12 and port-9 netlists the flat check read 87.9 ps at SS (u_data_bank4's clock pin), 57.2 ps at
TT and 52.0 ps at FF, over 61,997 clock-network pins, none over. The flat check now fails where no
limit is set. On top-13 the router reported 158.9 ps at u_data_bank2's clock pin during its repair;
the sign-off's electrical check of top-13 passed, with the limit in the SDC.

The top's static IR drop
------------------------

Run top-12 dropped 3.06% on both rails at u_length_ram (limit 2%). Every memory now has a grid of its
own (M5 to M7 straps, M6 over the M4 supply stripes so that each connection is one via stack, vias
up to M8), M8 runs at 5.4 um instead of 21.6, and core M5 at 3.24 um instead of 6.48. The router's own
static analysis on top-12's routed DEF, with the same cells, currents and M9 source points:

==============================  ================  ================
Item                            Old grid          New grid
==============================  ================  ================
worst drop, VDD / VSS           3.75% / 3.76%     1.31% / 1.19%
register files                  26 mV             7.3 mV
link banks                      14.3 mV           4.2 mV
data banks                      8.7 mV            4.7 mV
==============================  ================  ================

That analysis reads 20% above the sign-off at the memories. The sign-off's ir check on top-13
(``--only ir``) passes at 1.06% on VDD (7.41 mV at u_length_ram) and 1.04% on VSS (7.27 mV at a
standard cell near it), against 3.06% on both rails in top-12. The worst partition cell adds the
partition's own drop (0.30% VDD, 0.33% VSS in its last whole run) to the top's at its pins, 0.58%
and 0.61% by the router's analysis.

Margins
-------

The partition's worst setup at SS (+0.7 ps in port-9) and its worst hold at FF are the same 256
registers, u_read_issue.returned_data, fed by rd_rdata. Their clock arrives 40 ps before the mean at
SS and 25 ps after it at FF, because the mean is set by the TX FIFO lines behind their RVT clock
gates. The ECO now pads one of them only where 2 ps of setup remain after the pad, with an SLVT
buffer, which gives the most delay at FF for its delay at SS. Port-10's sign-off slack check
(``--only slack,clocks,electrical,sdc,exceptions,constrained``) passed slack at +7.2 ps setup (SS)
and +0.1 ps hold (FF): setup gained and hold lost. Its constrained check failed on 400 inputs whose
only shift paths ended at the cut D pins (hold cut, setup kept), which the input cut above mends;
that check has not been run again.

Top-13 fails setup at SS by -24.3 ps on five paths from data banks 6 and 7 into partition 2's
rd_rdata (``--only slack,electrical``); the router's last round read +0.85 ps. Its partition clock
pin arrives 23 ps earlier than in top-12. Open.

Not run
-------

Whole sign-off at either level, the flat checks on the new layouts, the review rows that wait for a
routed top (R3-1, R3-4), and the top's own hold margin.
