Hold cell recovery: scan order by clock leaf and the returned data's hold budgets
=================================================================================

Release 1.1 carried 8,989 hold buffers in the partition (733.9 um2, 6.56% of its cell area) and
1,159 hold buffers and 1,743 delay cells at the top (199.6 um2). ``make hold-classes`` attributes
each of them to the check that it serves (runs/hold_classes_1.1.rst). Two classes held 93% of the
partition's: scan hops between flops under different clock gates or leaves (8,138 buffers, 662.9
um2) and the returned-data registers behind rd_rdata (590 buffers, 48.4 um2). This record covers runs
port-17 to port-20 and top-21 to top-24, all at 8 threads. Figures are the cell share check's
(``scripts/check_cells.tcl``) and the sign-off's slack check (``signoff run ... --only
slack,electrical``) on each routed layout.

Scan hops
---------

The chains were cut from a serpentine over the first global placement, which crosses clock leaves
at random: 9,937 of the partition's 13,951 hops joined flops under two leaves. Such a hop sees the
5% derate on both leaves' own branches, which the pessimism removal cannot take back, and the
classification put its hold at FF about 20 ps below that of a hop under one leaf. The clock tree's
repair, with its 15 ps margin on estimated wires, then buffered 6,705 endpoints, most of them SI
pins.

Port-17 stitched every chain afresh after the clock tree, over all flops of a domain in leaf order.
The clock tree stage found 697 endpoints short of hold, and the routed partition held 1,348 hold
buffers (112.0 um2). The new chains ended up to 234 um from their scan_out pins, and the partition's
clock-to-scan_out arcs came out up to 190 ps slower than release 1.1's. At the top this held the
routed repair on scan_out[40] (top-22). Port-19 added the placement's long-wire repair on the new
hops, which did not shorten those arcs (1,064 ps for scan_out[0] at SS against 690 ps in release
1.1).

Port-20 keeps what the placement stitched, each chain's flops, its first and last flop and the
lockup latch with its neighbours, and orders only the flops between them by clock leaf, nearest
first (``flow/scripts/scan_restitch.tcl``). 1,511 hops still cross leaves, because a chain's band
of rows is thinner than a leaf's cluster, and the partition holds 1,516 hold buffers. Every chain's
end flops lie where they did in release 1.1, and the views' scan port arcs are release 1.1's.

Returned data
-------------

rd_rdata and rd_rvalid had a hold budget of 0 ps. Flat timing of release 1.1 at FF puts their
earliest arrival 109 ps and 51 ps after the partition's mean register clock, so the padding rounds
had given about 150 returned-data registers hold buffers and SLVT pads at the cost of their setup.
Port-18 took budgets of 50 ps and 25 ps. The routed ECO then had nothing left to pad, and the worst
setup at SS moved from the returned-data registers (+5.4 ps) to +50.2 ps. ``make check-flat`` now
holds every partition input's earliest arrival to its budget (item input_budget).

==========================  ==============  ==============  ==============  ===============  ==============
Partition                   1.1 (port-16)   port-17         port-18         port-19          port-20
==========================  ==============  ==============  ==============  ===============  ==============
scan order after the tree   location        all flops       all flops       all flops,       within each
                                            by leaf         by leaf         wires buffered   chain
rd_rdata, rd_rvalid budget  0, 0            0, 0            50, 25          50, 25           50, 25
hold buffers                8,989           1,348           750             774              1,516
hold buffer area            733.9 um2       112.0 um2       61.9 um2        64.1 um2         124.9 um2
share of cell area          6.56%           1.06%           0.59%           0.61%            1.18%
logic cells                 74,858          67,522          66,829          66,787           67,449
cell area                   11,193.7 um2    10,595.9 um2    10,519.9 um2    10,513.4 um2     10,564.8 um2
setup at SS                 +5.4 ps         +3.1 ps         +50.2 ps        not run          +46.3 ps
hold at FF                  +6.5 ps         +3.4 ps         +14.7 ps        not run          +11.1 ps
==========================  ==============  ==============  ==============  ===============  ==============

Port-18's LEF abstract was byte for byte release 1.1's. The scan shift simulation passed on all 16
chains of port-17 and port-20.

The top
-------

Top-21 took port-18's views and stitched the top's own chains again in leaf order, and its first
unstitch cut every scan_out port, the partitions' pass-through chains among them: the scan shift
simulation failed on 64 of 72 chains. Top-22 touches only the top's own ports, and its 72 chains
pass. Its worst setup at SS (+18.6 ps) ran from u_port0's lk_addr[10] into u_link_bank1's address
through two delay cells, one of 110 ps at SS, which the routed repair had left because it stalled on
scan_out[40] behind the partition's slower scan port arc. Top-23 tried the cause of those delay
cells: the top's ECO runs in the flow's fill stage, which reads the libraries without the barred
cells, so it picks the kit's HB cells that no other stage may use. With them barred the repair put in
2,441 hold buffers (203.2 um2), more area than release 1.1's 199.6 um2, and setup fell to +13.8 ps,
so the change was taken back. The delay cells stay, and the finding is listed as open.

Top-24 took port-20's views, whose scan port arcs are release 1.1's, and the top's chains stitched
within each chain (180 of its 1,598 hops still cross leaves). The routed repair then reached +70.0
ps on its own extraction, and the sign-off's slack check gave setup +65.0 ps at SS and hold +9.1 ps
at FF, with 574 hold buffers and 1,336 delay cells (132.7 um2). The scan shift simulation passed on
all 72 chains.

======================  ============  ============  ============  ============  ============
Top                     1.1 (top-20)  top-21        top-22        top-23        top-24
======================  ============  ============  ============  ============  ============
partition views         port-16       port-18       port-18       port-18       port-20
hold buffers            1,159         699           687           2,441         574
delay cells             1,743         1,166         1,437         0             1,336
hold cell area          199.6 um2     132.2 um2     146.7 um2     203.2 um2     132.7 um2
share of cell area      3.14%         2.07%         2.29%         3.14%         2.09%
setup at SS             +62.0 ps      +39.1 ps      +18.6 ps      +13.8 ps      +65.0 ps
hold at FF              +11.9 ps      +5.3 ps       +5.1 ps       +6.6 ps       +9.1 ps
scan shift, chains      72 pass       8 pass        72 pass       not run       72 pass
======================  ============  ============  ============  ============  ============

Flat timing and the budgets
---------------------------

``make check-flat`` on port-20 and top-24, read from the flows' own netlists and SPEF files, passed
setup and hold in both modes at every corner: functional setup +33.8 ps at SS and hold +12.4 ps at
FF, shift hold +30.1 ps at SS and +12.4 ps at FF (release 1.1: +31.9, +11.9, +29.9 and +11.9). Its
new budget item failed at FF::

    FAIL input_budget/func/FF: worst margin -10.1 ps at u_port1/enq_channel[2] (min 0.0, earliest -10.1 ps
    after its partition's mean core_clk register arrival)

core_rst_n reached u_port1 6.9 ps before its mean, and enq_error and enq_channel u_port0 and u_port2
up to 2.8 ps before it. Release 1.1's sign-off data fail the same item by 0.3 ps, at u_port3's
enq_error. The flat hold check passed on these paths, since the partition pads to a 10 ps margin, but
the budget of 0 did not hold. Port-21 gives the registered core inputs and the core reset a minimum
delay of -25 ps: 1,599 hold buffers (133.4 um2), and the routed ECO reads setup +45.8 ps at SS and
hold +11.2 ps at FF with nothing to pad. The sign-off configuration declares the new budgets, which
its sdc check had failed on in the CI dry run of 40b1277.

Unchecked
---------

The shift sessions of ``make hold-classes`` leave 6,915 of the partition's 7,061 loaded SI pins
without a hold check. With scan_en held at 1 on the clock gates' test enable, the timer disables
the gates' clock arcs, so flops behind a gate have no clock in that mode. The functional sessions
time the same hops through the scan flops' unconditioned SI check, and with the constant moved to
the flops' SE pins a diagnostic shift session at FF agreed with them within 0.72 ps. Shift-mode
timing elsewhere in the project was not read for the same gap.

Whole sign-off of 40b1277
-------------------------

``make signoff SIGNOFF_CORES=12`` ran on a clean checkout of commit ``40b1277`` with an empty build
folder, from 19:51 UTC, beside a CI dry run and the classification runs. Its partition, port-22, is
port-21's layout again, and its top is top-25.

==========================  ==================  ==================
Sign-off                    eqm_port            eqm_top (top-25)
==========================  ==================  ==================
verdict                     FAIL, 26 passed     FAIL, 27 passed
failed                      sdc                 clocks, levels
setup at SS                 +48.8 ps            +35.8 ps
hold at FF                  +10.9 ps            +9.9 ps
placed cells                67,584              51,389
cell area                   10,579.9 um2 (63%)  6,246.5 um2
hold cells                  1,599, 133.4 um2    1,719, 121.8 um2
power                       9.103 mW            163.215 mW
==========================  ==================  ==================

::

    fail input_delay/func: rd_rdata[0], rd_rdata[100], rd_rdata[101] and 253 more: [0.05, 0.889] ns
        against the mean clock arrival at SS (min at most 0, max at least 0.889); rd_rvalid: ...
    fail slew/func/TT: 71.302 ps (at most 60), u_config.u_bridge.rsp_toggle$_SDFFE_PP0P_/CLK; 3 of 6030
        pins over

The partition's sdc failure was the configuration's: it still declared minimum delays of 0. With
the declared budgets of ``4b10f71``, ``signoff run signoff/eqm_port.toml --only sdc`` on the same
build passed (22 of 22). The top's levels check fails with the partition's verdict. The clock-pin
slew at three cfg_clk flops and the top's setup are open: the top's routed repair read +29.5 ps on
its own extraction, against its 25 ps target, and the sign-off +35.8 ps, where top-24 on port-20's
views reached +65.0 ps. The classification of this build is the last column of the specification's
Hold repair tables.

Every own check of ``make signoff`` passed on this build, among them both scan shift simulations
(16 and 72 chains), the reset simulations, the reset bench and ``make checks``, whose new budget item
passed at every corner (worst margin +20.8 ps at FF, u_port1's enq_valid). Flat timing read the
functional setup at +21.4 ps at SS (u_port0's chain end into scan_out[12]) and hold at +9.9 ps at FF
(u_ingress into u_data_bank2), against release 1.1's +31.9 ps and +11.9 ps, and the shift hold at
+34.8 ps at SS and +9.9 ps at FF. core_clk's insertion was 517.3 ps at SS with 49.6 ps of skew
across levels.

Top-26 repeated top-25 from the same partition with the routed repair's setup target raised from 25
ps to 60 ps (not kept). The repair read +61.6 ps on its own extraction, but the sign-off's slack
check gave +42.0 ps at SS and +8.9 ps at FF, with 1,704 hold cells (120.9 um2). Here the sign-off
read the top 19.6 ps worse than the repair, so a higher target alone does not reach release 1.1's
+62.0 ps.


The router's extraction and the sign-off's
------------------------------------------

On the top of that build (top-25), OpenROAD's own extraction with the platform's rules gave the
worst setup at SS as +47.3 ps (u_port0's scan_in[4]). With the platform's resistance for each via
set on the cut layers, as the sign-off's extraction sets it, the same session gave +35.8 ps at
u_port1's rd_rdata[75], the sign-off's figure to the tenth of a picosecond. The kit's technology LEF
gives its cut layers no resistance, and the router's extraction takes none from them: with the
values set, its SPEF of the partition had the same size and the partition's timing views came out
byte for byte as before. The far data banks' reads into
the partitions run over long wires with many vias, which is where the router and the sign-off part
(top-26: +61.6 ps against +42.0 ps). The same gap runs the other way at the memories' clock pins,
behind wires of up to 120 um between repeaters: hold into a memory reads worse in the sign-off
than in the router.

The fix stays in the routed ECO's margins, each from a measured gap: setup to 85 ps (release 1.1's
+62.0 ps plus the 19.6 ps of top-26 and 3 ps), hold in the functional rounds to 18 ps (top-25's
router read +15.1 ps and the sign-off +9.9 ps). The clocks check's failure at three core_clk
registers of u_config.u_bridge (71.3 ps of clock-pin slew at TT, limit 60 ps) came from their leaf
buffer, 90 um away among the cfg_clk registers; the tree builder bounds a leaf's load, not its
reach. After the tree, registers more than 75 um from their leaf's driver now get a BUFx12f of their
own. On top-25's layout the next-worst clock pins read 53.5 ps at TT, on leaves of up to 82 um.

Top-27 took port-22's layout again (its ECO found nothing to repair) and ran the top with both
modes' hold margins at 18 ps, at 8 threads. The step buffered the three bridge registers and
core_rst (82 um from its leaf). ``signoff run signoff/eqm_top.toml --only
slack,electrical,clocks`` on it:

==========================  ==================  ==================
Top                         top-25 (40b1277)    top-27
==========================  ==================  ==================
router, setup and hold      +29.5, +15.1 ps     +86.5, +18.0 ps
setup at SS                 +35.8 ps            +75.2 ps
hold at FF                  +9.9 ps             +6.1 ps
clocks                      failed (71.3 ps)    22 of 22 passed
electrical                  passed              1 pin at 331.4 ps
hold buffers                634                 824
delay cells                 1,085               2,552
hold cell area              121.8 um2 (1.95%)   219.9 um2 (3.38%)
cell area                   6,246.5 um2         6,503.9 um2
==========================  ==================  ==================

Top-27's worst hold ran from u_ingress.s2_data[225] into u_data_bank7's wd_in[225]; the memory's
clock came 67 ps after the register's at FF, along its branch of four repeaters. Its hold cells on
scan inputs rose from 245 (15.9 um2) to 1,657 (98.3 um2), the shift round's share of the larger
margin, so the shift round goes back to 15 ps. The slew failure was a BUFx3 of the setup repair
136 um from its one load, which the router's 10% slew margin had passed; the margin is now 20%.
Neither change was run before release 1.2's whole sign-off (run record "Release 1.2", top-28),
which gave setup +84.3 ps at SS and hold +12.7 ps at FF, passed the clocks and electrical checks,
and carries 625 hold buffers and 2,431 delay cells (200.0 um2).

After release 1.2: the memory inputs' margin alone
--------------------------------------------------

Release 1.2's classification (run record "Hold cells of release 1.2 by the check that they serve")
put the top's largest class on scan hops under one leaf: 1,081 cells (63.2 um2), 944 of them needed
for the repair's margin only. The routed ECO's functional rounds time the SI pins, because the
layout flow leaves scan_en open, and their 18 ps margin, meant for the memory inputs, padded the
hops too. Top-29 (commit ``bdc7857``, on port-22's views, 8 threads) repairs hold to 15 ps in both
modes and gives only the 20 memory clock pins 3 ps more hold uncertainty in the ECO's session (13
ps against the clocks' 10 ps). ``signoff run signoff/eqm_top.toml --only slack,electrical``:

==========================  ==================  ==================
Top                         top-28 (release)    top-29
==========================  ==================  ==================
router, setup and hold      +88.8, +18.0 ps     +74.7, +15.2 ps
setup at SS                 +84.3 ps            +83.7 ps
hold at FF                  +12.7 ps            +12.7 ps
electrical                  passed              passed
hold buffers                625                 636
delay cells                 2,431               1,158
hold cell area              200.0 um2 (3.15%)   126.7 um2 (2.02%)
cell area                   6,344.9 um2         6,271.9 um2
==========================  ==================  ==================

The worst hold is the same path in both, u_ingress.s2_data[101] into u_data_bank2. Top-29 has had
no clocks check, no flat timing, no scan shift simulation and no whole sign-off; it is not a
release.
