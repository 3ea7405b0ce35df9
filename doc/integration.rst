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
350 ps with 80 ps of skew. The top's timing views give the exact insertion at each clock pin.

A link clock may stop, for example while its PCS is down. Its link then sends nothing, the core stops
picking for it as soon as its reset is asserted, and the other links go on. A core reset while a link
clock is stopped reaches the link side as a level that waits for the clock, so the chip need not hold
the link's resets through the stop. When ilk_tx_clkN starts again, up to two lines may still come from
before the reset, and then the link sends idle lines until the partition runs again. When ilk_rx_clkN
starts again, every channel of the link stays XOFF until a calendar sent after the restart has
crossed. The specification gives the details under Resets.

Resets
======

Every domain has its own asynchronous, active-low reset. Each may be asserted alone at any time, in any
order and with any overlap with the others, and each must stay low for at least the minimum length that
the specification gives under Resets (8 cycles of its own clock, and at least 8 core cycles for a link
reset). A reset can be asserted while its clock is stopped. It then takes effect on the core side at
once and on the link side when the clock starts.

We suggest this order at power-up.

1. Start all clocks and hold every reset low for at least its minimum length.
2. Release the resets, in any order.
3. Wait until cell_ready is 1 (or STATUS bit 0 reads 1). That is at most 140 core cycles after
   core_rst_n rises.
4. Program RESERVE, and QUANTUM, LIMIT and CHANNEL_MAP of each partition. A core reset returns every
   register to its reset value, so this step follows every core reset. Each link's map must be
   one-to-one, and an entry may be changed later only while its queue is idle. A channel alone on its
   link needs a QUANTUM of at least 32 bytes to hold the link at full rate with 256-byte packets.
5. Send a complete calendar on each link's XOFF input. A link sends no burst until it has received one
   after its last receive or core reset, and STATUS bits 11:8 show which links have.

A core reset loses every stored cell. A link's TX reset loses the bursts in that link's FIFO and
finishes the packets it broke with an error end, except in two cases that the specification lists,
where the receiver sees a packet without an end or a continuation without a start. A receive reset
stops the link until a new calendar arrives.
The cfg reset abandons an AXI access in progress and touches nothing else.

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
flop's inverted output, so the chip's patterns must expect the inversion of each SDFH stage. The two DFFASRHQNx1 flops of each reset synchronizer are
the only flops outside the chains, and the chip's test patterns must treat them as such.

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

The die follows from the partition's outline. With the current outline of 131.922 x 131.760 um it
comes to 317.952 x 568.080 um, against the 290 x 410 um of the plan, and both are set again after
placement of the partition. The timing at the
pins is the specification's limit, counted from the mean clock arrival at the block's port registers.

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

Hand-off
========

Each level (the top and the partition) is handed off with these views.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - partition abstract
     - the partition's LEF and its Liberty timing views at SS, TT and FF, written from constraints
       without the driving-cell lines so that the top's timing counts the driver once
   * - GDS
     - the partition's layout and the top's, merged with the partitions and the macros
   * - netlists
     - the synthesized netlist and the final netlist of each level
   * - parasitics
     - SPEF of each level at each corner
   * - constraints
     - SDC of each level for the two modes, ``func`` and ``shift``
   * - hold-buffer report
     - per level and corner, the hold buffers and delay cells as a share of the level's cell area,
       against 8% per partition and 10% at the top

The run records name the run that built each view. Timing figures on macro paths rest on the kit's
typical-only macro views and are estimates.

Power
=====

Each macro instance is charged 4 mW (fakeram7_256x256), 1 mW (fakeram7_256x32) or 1.5 mW
(fakeregfile_128x64) on top of its own Liberty power, which makes 43 mW for the 18 macros. The
standard-cell power comes from the testbench's workload run, which loads two links at a time at full
rate and all four at some point, and the run records give it once it has been made. The static IR drop
is at most 3% of the 0.7 V typical supply per rail, shared as 1% (7 mV) inside each partition and 2%
(14 mV) at the top. The partitions' supply pins are on M6, and the top's grid runs to M9, where the chip
connects to it.
