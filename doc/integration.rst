===========================
Ruian-EQM integration notes
===========================

Ruian-EQM sits between the PON MAC cluster on its west side and four Interlaken links on its east side,
with the downstream traffic manager's bus passing through it from north to south. These notes give what
the chip must supply and what it gets back. The port list, the register map and the transfer rules are
in the Ruian-EQM interface specification, and the block's own rules in the Ruian-EQM specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Clock
     - Frequency
     - What the chip must supply
   * - core_clk
     - 900 MHz
     - from the chip PLL
   * - cfg_clk
     - 450 MHz
     - core_clk divided by two from the same PLL, with its rising edges aligned to every other rising
       edge of core_clk at the block's pins. The block times the paths between the two as synchronous,
       so the chip must keep the two clocks' insertion balanced to the block's pins. The AXI4-Lite
       master is on cfg_clk.
   * - ilk_tx_clk0 to 3
     - 384.8 MHz
     - from each link's PCS, the lane rate divided by 67. Asynchronous to every other clock.
   * - ilk_rx_clk0 to 3
     - 384.8 MHz within 100 ppm
     - each link's recovered receive clock, the one on which its calendar arrives. Asynchronous.
   * - dn_clk
     - 1.0 GHz
     - from the downstream traffic manager, the clock of dn_in and dn_out. Asynchronous, and used only
       by the pass-through.

Inside the block, core_clk reaches every partition flop and SRAM clock pin within 600 ps of the core_clk
pin, with at most 100 ps of skew across levels and 80 ps within one. The other clocks arrive within
350 ps with 80 ps of skew. On the layouts of release 1.4 (port-27 and top-33, commit 6abacd8),
``make checks`` read 571.0 ps of core_clk insertion at SS with 60.4 ps of skew across levels at FF,
and at most 306.2 ps (dn_clk at SS) and 47.0 ps of skew (cfg_clk at SS) for the other clocks.

The exact insertion at each clock pin is in the timing views, as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of that pin at each corner. The views are written with no source
latency, so the chip balances its own tree against these arcs. The top has no registers of its own on
the link clocks, which go straight to their partition, so their insertion is the partition's.

A link clock may stop, for example while its PCS is down. Its link then sends nothing, the core stops
picking for it as soon as its reset is asserted, and the other links go on. A core reset while a link
clock is stopped reaches the link side through a reset bridge that keeps it until the clock starts, so
the chip need not hold the link's resets through the stop. When ilk_tx_clkN starts again, up to two
lines may still come from before the reset, and then the link sends idle lines until the partition
runs again. When ilk_rx_clkN starts again, every channel of the link stays XOFF until a calendar sent
after the restart has crossed. The specification gives the details under Resets.

Resets
======

Every domain has its own asynchronous, active-low reset. Each may be asserted alone at any time, in any
order and with any overlap with the others, and each must stay low for at least the minimum length that
the specification gives under Resets. A reset can be asserted while its clock is stopped. It then takes
effect on the core side at once and on the link side when the clock starts.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Minimum low time
   * - core_rst_n
     - 8 core_clk cycles (8.9 ns)
   * - cfg_rst_n
     - 8 cfg_clk cycles (17.8 ns)
   * - dn_rst_n
     - 8 dn_clk cycles (8.0 ns)
   * - ilk_tx_rst_nN, ilk_rx_rst_nN
     - 8 cycles of the link clock, and never less than 8 core_clk cycles (20.8 ns with the link clock
       running)

Each reset port reaches only the asynchronous first two stages of a synchronizer in every domain
that it clears. The block's constraints bound the raw resets by ``set_max_delay`` to those stages,
which the timing views do not carry, so the views hold plain checks on these ports. The chip must
time its reset drivers as asynchronous and keep its own bound on them.

We suggest this order at power-up.

1. Start all clocks and hold every reset low for at least its minimum length.
2. Release the resets, in any order.
3. Wait until cell_ready is 1 (or STATUS bit 0 reads 1). That is at most 140 core cycles after
   core_rst_n rises.
4. Program RESERVE, and QUANTUM, LIMIT and CHANNEL_MAP of each partition. A core reset returns every
   register to its reset value, so this step follows every core reset. Each link's map must be
   one-to-one, and an entry may be changed later only while its queue is idle. A channel alone on its
   link needs a QUANTUM of at least 64 bytes to hold the link at full rate with 256-byte packets.
5. Send a complete calendar on each link's XOFF input. A link sends no burst until it has received one
   after its last receive or core reset, and STATUS bits 11:8 show which links have.

A link clock may also start at any time after the resets are released, for example when the link's
PCS locks after the chip's reset. Its link side then comes up as after a core reset met with that
clock stopped. Until ilk_tx_clkN has run, LINK_STATUS bit 0 of partition N and STATUS bit 4+N read 0
and nothing is picked for link N, while its queues keep their cells. When it starts, the lines of its
first two edges are undefined, then the link sends idle lines, no closing burst, and from about 7
link cycles and 7 core cycles after the first edge the bursts picked for it. Until ilk_rx_clkN has
run, every channel of link N is XOFF, and when it starts, a calendar is taken from the 5th to 7th edge
on (4th to 7th after a core reset met with the clock stopped, as the interface's XOFF input gives), so
the receive layer must send its calendar after the start.

A core reset loses every stored cell. A link's TX reset loses the bursts in that link's FIFO. After
it the link closes every packet open at the receiver with a short burst that carries an error end of
packet, before any other burst, and the rest of a packet that the reset broke goes out later as a
packet of its own, with SOP and an error end. The receiver's Interlaken layer therefore sees only
well-formed bursts after a TX reset, and drops the broken packets by their error ends.
A receive reset stops the link until a new calendar arrives. The cfg reset abandons an AXI access in
progress and touches nothing else.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Port
     - Width
     - Use
   * - scan_en
     - 1
     - 1 to shift, 0 in the functional mode
   * - test_mode
     - 1
     - 1 in test, so that each reset synchronizer's output comes straight from its reset port. 0 in the
       functional mode.
   * - scan_in, scan_out
     - 72, 72
     - bits 7:0 are the top's own chains (0 to 4 core_clk, 5 cfg_clk, 6 and 7 dn_clk), and bits 8+16N
       to 8+16N+15 are the chains of partition N (0 to 14 core_clk, 15 ilk_tx_clk and then ilk_rx_clk)

The block is timed in two modes: ``func``, with scan_en and test_mode at 0, and ``shift``, with both at
1 and every clock port carrying the same 100 MHz tester clock in phase. Capture at speed is not part of
either mode and is not timed. Chains hold at most about 1,000 flops and are grouped by clock domain,
with a lockup latch where one changes domain, as in each partition's chain 15. Every chain ends on a
flop's inverted output, so the chip's patterns must expect the inversion of each SDFH stage. The two
DFFASRHQNx1 flops of each reset synchronizer are the only flops outside the chains, and the chip's
test patterns must treat them as such.

The hand-off gives the order of every chain in a report per level, one line per member from scan_in
to scan_out, with its chain, position, clock and instance. The lockup latch of partition chain 15 is
a member like a flop. At the top, partition N's chain k is the top's chain 8+16N+k, and its members
are those of the partition's report under ``u_portN``. Before a report is handed off, each chain is
traced through the final netlist of its level, across buffers, inverters and delay cells, and the
report must name the same members in the same order.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - cell bus, AXI4-Lite, scan ports, core_clk, cfg_clk and their resets
   * - east
     - for each link, its TX line, XOFF input, link clocks and link resets, beside the partition that
       serves it, link 0 furthest north
   * - north
     - dn_in, dn_clk and dn_rst_n, over the spine
   * - south
     - dn_out, bit i straight below dn_in[i], so the chip's bus keeps the same bit order on both sides

The die follows from the partition's outline of 131.922 x 131.760 um, and with the 6 um east strip
for the link port buffers of run top-12 it is 324.000 x 568.080 um. Signal pins are on M4 and M6 on
the west and east edges and on M5 and M7 on the north and south edges, as the top's abstract shows.
The timing at the pins is the specification's limit, counted from the mean clock arrival at the
block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Pins
     - Clock
     - Budget outside the block
   * - cell bus inputs, cell_ready
     - core_clk
     - input delay 500 ps max and 60 ps min, output delay 500 ps
   * - AXI4-Lite
     - cfg_clk
     - 1.2 ns in and out
   * - ilkN_tx_data, ilkN_tx_hdr
     - ilk_tx_clkN
     - PCS setup 1.04 ns and hold 40 ps
   * - ilkN_xoff, ilkN_xoff_valid
     - ilk_rx_clkN
     - input delay 1.04 ns max and 80 ps min
   * - dn_in, dn_out
     - dn_clk
     - 500 ps in and out, 50 ps min
   * - scan ports, shift mode
     - tester clock
     - 2.0 ns in and out

Every input is timed with a BUFx2 driver and every output with a 5 fF load.

Neighbours
==========

**PON MAC cluster.** It offers at most one cell per core cycle on the cell bus, with the packet's cells
of one queue in order. It needs no flow control from the block, because cell_ready is low only in reset
and during the initialization after it. The block drops a packet that finds its queue full or the pool
low, and cuts one that runs the pool low in its middle, and counts both. The cluster must therefore
expect losses under overload rather than back-pressure, and read the drop counters to see them.

**Interlaken receive layer.** For each link it delivers the 64-channel XOFF calendar that the far end
sends, one complete calendar per ilkN_xoff_valid pulse on that link's receive clock, bit i for channel
i and 1 meaning XOFF. It may pulse in every cycle. After a receive reset or a core reset it must
deliver a complete calendar before the link sends again.

**Interlaken PCS.** It supplies ilk_tx_clkN and takes one 264-bit line per cycle, four 64-bit words,
each with its two framing bits, word 0 first. There is no ready signal, so the PCS must take every line.
Metaframe words, scrambling and the lane's own framing belong to the PCS. The block sends idle control
words whenever it has no burst, and while the link is in reset.

**Downstream traffic manager.** It drives dn_in and dn_clk at the north edge and takes dn_out at the
south edge, two dn_clk cycles later. dn_out is 0 while dn_rst_n is asserted.

**AXI4-Lite master.** It runs on cfg_clk and uses the subset that the block implements: AWADDR,
AWVALID, AWREADY, WDATA, WVALID, WREADY, BRESP, BVALID, BREADY, ARADDR, ARVALID, ARREADY, RDATA, RRESP,
RVALID and RREADY, with 16-bit addresses and 32-bit data. There is no WSTRB, so every write is a full
word, and no AWPROT or ARPROT. At most one write and one read are in progress. The block answers OKAY,
or SLVERR for an address outside its map.

Power
=====

The partition's supply pins VDD and VSS are straps on M6. The top's grid runs to M9 and joins the
partitions from M7, and the chip connects to it on M9, where its bump array meets the grid. The
top's sign-off feeds each rail at 104 points on every second M9 strap, 43.2 um apart, which stand
for the bumps.

The static IR drop is at most 3% of the 0.7 V typical supply per rail. Because the drops of the two
levels add, the share is 1% (7 mV) inside each partition and 2% (14 mV) at the top. The top's figure
holds for supply at the feed points above, so a bump plan of the chip that differs must be checked
again at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Level
     - Share of 3%
     - Measured
     - Run
   * - eqm_port
     - 1% (7 mV)
     - 0.33%
     - whole sign-off, partition
   * - eqm_top
     - 2% (14 mV)
     - 1.24% (8.7 mV)
     - whole sign-off, top-15

Each macro instance is charged 4 mW (fakeram7_256x256), 1 mW (fakeram7_256x32) or 1.5 mW
(fakeregfile_128x64) on top of its own Liberty power, which makes 43 mW for the 18 macros. The
standard-cell power comes from the testbench's workload run, which loads two links at a time at full
rate and all four at some point, and the run records give it once it has been made.

Hand-off
========

``make handoff`` writes the hand-off into build/handoff, one folder a level, from the final layouts
and the partition's views that the whole sign-off reads. It writes the top's timing views and
abstract itself. Each file is listed in build/handoff/MANIFEST.txt with the target that made it, its
size, its SHA-256 and its source, under the commit of the working tree and a note of every tracked
file that differs from it.

Release 1.4 is commit ``6abacd8``. Its hand-off was written by ``make handoff`` on the build of its
whole sign-off (manifest runs/release_1.4_manifest.txt), and the release note lists which files
differ from release 1.3's (commit ``7cd2e1b``, manifest runs/release_1.3_manifest.txt).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - File
     - Made by
     - Contents
   * - eqm_port.gds, eqm_top.gds
     - final-port, final-top
     - the layouts, the top's merged with the partitions and the memories
   * - eqm_port.lef, eqm_top.lef
     - views-port, handoff
     - abstracts: the partition's for the top, the top's for the chip
   * - eqm_port_{SS,TT,FF}.lib, eqm_top_{SS,TT,FF}.lib
     - views-port, handoff
     - timing views, one corner a session
   * - eqm_port.v, eqm_top.v
     - final-port, final-top
     - final netlists
   * - eqm_port_{SS,TT,FF}.spef, eqm_top_{SS,TT,FF}.spef
     - final-port, final-top
     - parasitics per corner. The kit has one set of extraction rules, so the three corners carry the
       same wires.
   * - eqm_port.{func,shift}.sdc, eqm_top.{func,shift}.sdc
     - source
     - the constraints of both modes as the sign-off reads them
   * - eqm_port_scan_chains.txt, eqm_top_scan_chains.txt
     - place-port, place-top
     - scan chain order, traced against the final netlist
   * - eqm_port_hold_buffers.txt, eqm_top_hold_buffers.txt
     - handoff
     - hold buffers and delay cells per corner, against 8% per partition and 10% at the top

The target stops before it writes anything if an input is missing or empty, if the top's layout
digests do not name exactly the partition abstract, views and GDS that are handed off, or if a chain
report does not match its netlist. ``make handoff-selftest`` shows each of these checks failing on a
bad input (a chain report with two flops swapped, a layout digest that names another slow view, a
missing file) where the good input passes.

The hold-buffer report uses the own check's script and limits. One database holds the hold repair of
every corner, so its three rows carry the same figures. On the layouts of the whole sign-off runs,
``make checks`` read 7.55% at the partition and 3.82% at the top.

Timing views
------------

Each view is written at one corner, from the functional constraints without their
``set_driving_cell`` lines, because the chip's own cells drive the pins, and with no source
latency. Its clock-to-output arcs carry no derates, so that the chip's own derates apply to them as to
any cell. Its setup and hold arcs include the level's derates (0.95 early, 1.05 late) and no clock
uncertainty, which the chip's constraints give. The view of a level holds only what crosses its
pins, so paths inside it are signed off with the level and are not in the view.

``make check-views`` compares the partition's three views with flat timing of its final netlist and
SPEF in the router, at the same corner, under the partition's functional constraints without the
driving cells. Every clock-to-output, setup and hold table is compared at two points: at zero slew
and the least load, and at 80 ps of clock and data slew with about 11.5 fF of load. A table point
fails when view and flat timing differ by more than 5 ps. The raw link resets (ilk_tx_rst_n,
ilk_rx_rst_n) are listed and not compared, because the constraints bound them by ``set_max_delay``
to their synchronizers and the views carry plain checks instead.

On the partition builds of 10:54, 11:32 and 11:56 on 24 December, each view passed with 6,448 table
points. The largest differences were 0.76 ps on a clock-to-output arc, 0.06 ps on hold and 3.51 ps on
setup (the rd_rdata inputs at 80 ps of slew, at every corner). The tolerance of 5 ps clears that with
1.5 ps to spare, and it is below the top's hold margin at sign-off (+7.4 ps at FF, run top-15), so
any view error that passes is smaller than that margin. On the build of the whole sign-off run at
e4711bf every view passed again with 6,448 points.

The view models the slew of the wire behind an input pin more gently than flat timing does. With
the input buffers placed towards their loads, pins drove up to 18.7 fF of wire, and on the build of
``3ae9854`` 30 setup table points of the xoff_calendar bits and reg_valid were up to 7.2 ps below
flat timing at 80 ps of slew, at every corner. Since ``6abacd8`` the flow puts each input's buffer
at its pin and fixes it there, so a buffered input pin loads the chip with at most 1.15 fF (SS
view). The scan_in pins feed their chains' first flops without a buffer and load up to 13.1 fF; the
unused reg_wdata bits 12 to 31 and test_mode have no port buffer either. On the build of the whole
sign-off run at ``6abacd8`` every view passed with 6,448 points, the largest setup difference being
-3.66 ps (scan_in[9] at 80 ps of slew). ``make check-views-selftest`` judges three
bad views at SS, and each must fail on its own arcs:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad view
     - Result on the build of 11:32
   * - the clock-to-output table of tx_data[5] 25 ps late
     - fails on that table at both points (+25.3 ps)
   * - the fall hold table of xoff_calendar[3] 8 ps short
     - fails on that table at both points (-8.0 ps)
   * - the TT view judged as the SS one
     - fails on 5,961 of 6,448 points, by up to 151 ps

A view written from the constraints with their ``set_driving_cell`` lines came out the same as the
product view, so the router's view writer does not count the drivers, and that case is no bad view.
The top's views are written the same way and are not compared with flat timing. ``make checks``
times the two levels flat with both netlists.

Known limits
============

A core reset cuts a burst on the wire without its closing control word, and the receiver sees a
CRC24 error on it. The core reset also clears the link output's record of open packets, with the link
clock running or stopped through the whole reset, so no closing burst follows, and the receiver sees
the channel's next burst start after one without an end, and must treat that as an error. This holds
too for a TX reset that overlaps a core reset. A record kept through a core reset with the clock
stopped can't be told from the random record of a clock that has not run since power-up, so the core
reset clears both.

Timing figures on memory paths rest on the kit's typical-only memory views and are estimates.
