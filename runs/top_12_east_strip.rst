Top layout with an east strip for the link ports
================================================

Run top-12 answers the three misses of run top-11 in the top's own flow. Its netlist is top-11's
(synthesized with the partition's final slow view of 05:32), and it reads the same partition views
and GDS. The placement was made by ``make final-top THREADS=6``, in a work folder of its own, with the
floorplan, pin and clock changes below. The clock tree and everything after it were then run again on that placement with
the final port buffer rule. A whole ``make final-top`` from the same inputs repeats both steps
(the placement's inputs are unchanged between them).

Changes
-------

The die is 6.048 um wider (324.000 x 568.080 um), since a new east strip of 6 um (``EQM_EAST_STRIP``)
stands between the partitions and the core's east edge. With the partition's 2 um row halo, that
leaves about 4 um of rows east of each partition, and the flow puts taps on them as on every
other row. The 20 um link channel and the 10 um partition gaps are unchanged. The link ports' nets
are no longer dont_touch, so the flow buffers them like every other port. Of the 1,324 link port
buffers, 1,191 stand in the strip and 133 spill into the gap rows at the north end of partition 0,
where its tx_data pins are densest.

The dn_in ports lost their buffers in two steps. Placement repair turned most of the port
buffers into inverters (398 dn_in nets drove a single INVx1 at ``3_place``), and the setup repair
after the clock tree then folded those inverters into the stage logic, leaving AND2 cells
(``remap*``) fed straight from the port. The hook after the clock tree now marks every buffer or
inverter on a port net dont_touch (2,938 cells) before its repair. The mark is the database's
own, so no setting of the router was changed.

The memory clock hook gets a repeater, placed at the middle of the wire from the first buffer to
the second, where that wire is over 200 um long. The rule is applied to every candidate tree net
while the first buffer's place is chosen, so the arrival target still holds. In this run it put
repeaters on u_data_bank0, u_data_bank3 and u_link_bank6. u_data_bank1 got a feed 200 um or nearer
in the new tree and has none.

Layout figures
--------------

================================  =====================================================
Step                              Result (the flow's own timing, SS unless named)
================================  =====================================================
placement, after repair           setup +51.1 ps, hold +28.4 ps
core_clk, top registers' mean     516.8 ps
core_clk, memory clock pins       502.0 to 538.9 ps
core_clk, partition clock pins    276.3 to 294.3 ps
tree and post-tree repair         setup -34.9 ps (a 64-bit counter in u_config), hold +8.9 ps
global route                      692 tracks over the derated capacity, 0 edges short
detailed route                    1 violation, none after the ECO's routing
routed, before the ECO            setup +41.5 ps, hold -4.5 ps, 91 pins over a limit
after the ECO                     setup +19.7 ps, hold +15.0 ps, no pin over a limit
final layout                      53,726 cells, 3,465 of them hold buffers
================================  =====================================================

The first pass took 22.5 minutes from the netlist to GDS, with 2 minutes in placement. The second
took 18 minutes from the placement (clock tree 9.5, route 1, ECO and GDS 7.5), and shared the
machine with the first pass's routing and ECO.

Sign-off
--------

``signoff run signoff/eqm_top.toml --only slack,electrical,clocks -j 3`` ran on this layout, with
the configuration's layout files pointed at it. Slack and electrical passed (45 of 45 and 13 of 13
items, 13 minutes). The clocks check had not finished 25 minutes in, when this record was written,
so it has no result here.

===============================  ==================================  ==================================
Item                             top-11                              top-12
===============================  ==================================  ==================================
setup, func, SS                  -23.0 ps, u_data_bank1 to u_port2   +28.5 ps, u_data_bank6 to u_port1
setup, func, TT and FF           met                                 +211.8 and +260.1 ps
hold, worst of both modes        +9.0 ps                             +5.3 ps, u_ingress to u_data_bank3
                                                                     at FF
slew, SS                         1 pin over (334.0 ps)               met, worst 286.0 ps against 320
port buffers                     1,728 ports with no buffer          every port buffered
clocks                           not run                             not finished
===============================  ==================================  ==================================

The worst setup path still starts at a data bank's read port and ends in a partition, but with
28.5 ps in hand. Hold is 3.7 ps closer than in top-11, on a path from the ingress registers into a
memory at FF.

Open
----

- The first layout of this run (the placement above with the dont_touch rule on buffers only)
  kept 398 dn_in ports on an AND2, which led to the inverter rule. Its sign-off was stopped before
  it finished, in favour of this layout's.
- The clocks check has no result on this layout yet. It passed 22 of 22 on run top-9's layout.
- The supply points of the top's power check are taken from the die's straps, and the die is now
  wider, so they must be taken again from this layout's DEF.
