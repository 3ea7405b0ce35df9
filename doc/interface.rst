==================================
Ruian-EQM interface specification
==================================

This is what the block shows at the ports of eqm_top and of its partition eqm_port, and at its
registers. Together with the Ruian-EQM specification, which gives the queue, scheduling, link word and
reset rules, it is meant to be enough to verify the block from its ports. Signals are active high
unless their name ends in ``_n``. Every bus is little-endian: byte i of a 256-bit cell or word is bits
[8i+7:8i].

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 26 7 6 14 47

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - core_clk
     - 1
     - in
     -
     - core clock, 900 MHz
   * - cfg_clk
     - 1
     - in
     -
     - register clock, 450 MHz, core_clk halved and edge-aligned with it
   * - dn_clk
     - 1
     - in
     -
     - pass-through clock, 1.0 GHz
   * - ilk_tx_clk0 to 3
     - 1 each
     - in
     -
     - link N's TX clock from its PCS, 384.8 MHz
   * - ilk_rx_clk0 to 3
     - 1 each
     - in
     -
     - link N's recovered receive clock, 384.8 MHz within 100 ppm
   * - core_rst_n, cfg_rst_n, dn_rst_n
     - 1 each
     - in
     - async
     - reset of each domain, active low
   * - ilk_tx_rst_n0 to 3, ilk_rx_rst_n0 to 3
     - 1 each
     - in
     - async
     - link N's TX and receive resets, active low
   * - cell_valid
     - 1
     - in
     - core_clk
     - a cell is offered in this cycle
   * - cell_ready
     - 1
     - out
     - core_clk
     - the block takes a cell in this cycle (registered)
   * - cell_queue
     - 8
     - in
     - core_clk
     - queue of the cell: link [7:6], channel [5:0]
   * - cell_sop
     - 1
     - in
     - core_clk
     - first cell of a packet
   * - cell_eop
     - 1
     - in
     - core_clk
     - last cell of a packet
   * - cell_bytes
     - 5
     - in
     - core_clk
     - valid bytes less one, in a cell with cell_eop. Ignored and taken as 31 otherwise.
   * - cell_data
     - 256
     - in
     - core_clk
     - cell data, byte i at [8i+7:8i]
   * - axi_awvalid, axi_awready
     - 1, 1
     - in, out
     - cfg_clk
     - write address handshake
   * - axi_awaddr
     - 16
     - in
     - cfg_clk
     - write byte address
   * - axi_wvalid, axi_wready
     - 1, 1
     - in, out
     - cfg_clk
     - write data handshake
   * - axi_wdata
     - 32
     - in
     - cfg_clk
     - write data, always a full word
   * - axi_bvalid, axi_bready
     - 1, 1
     - out, in
     - cfg_clk
     - write response handshake
   * - axi_bresp
     - 2
     - out
     - cfg_clk
     - 2'b00 OKAY, 2'b10 SLVERR
   * - axi_arvalid, axi_arready
     - 1, 1
     - in, out
     - cfg_clk
     - read address handshake
   * - axi_araddr
     - 16
     - in
     - cfg_clk
     - read byte address
   * - axi_rvalid, axi_rready
     - 1, 1
     - out, in
     - cfg_clk
     - read data handshake
   * - axi_rdata
     - 32
     - out
     - cfg_clk
     - read data
   * - axi_rresp
     - 2
     - out
     - cfg_clk
     - 2'b00 OKAY, 2'b10 SLVERR
   * - ilk0_tx_data to ilk3_tx_data
     - 256 each
     - out
     - ilk_tx_clkN
     - four 64-bit words of link N, word w at [64w+63:64w], word 0 first on the wire
   * - ilk0_tx_hdr to ilk3_tx_hdr
     - 8 each
     - out
     - ilk_tx_clkN
     - 64b/67b header of word w at [2w+1:2w]: 2'b01 data, 2'b10 control
   * - ilk0_xoff to ilk3_xoff
     - 64 each
     - in
     - ilk_rx_clkN
     - link N's XOFF calendar, bit i for Interlaken channel i, 1 meaning XOFF
   * - ilk0_xoff_valid to ilk3_xoff_valid
     - 1 each
     - in
     - ilk_rx_clkN
     - a complete calendar is on ilkN_xoff in this cycle
   * - dn_in
     - 544
     - in
     - dn_clk
     - downstream bus into the pass-through
   * - dn_out
     - 544
     - out
     - dn_clk
     - dn_in two dn_clk cycles later
   * - scan_en, test_mode
     - 1, 1
     - in
     -
     - 0 in the functional mode, 1 in scan shift
   * - scan_in, scan_out
     - 72, 72
     - in, out
     - shift
     - scan chains: [7:0] the top's own, [8+16N+15:8+16N] partition N's

Cell bus
--------

A cell is transferred at a core_clk edge where cell_valid and cell_ready are both 1. The source may
raise or drop cell_valid in any cycle. A one-cell packet has cell_sop and cell_eop together. The cells
of one queue must arrive in packet order, and cells of different queues may interleave freely. Bytes of
an end cell past its cell_bytes are ignored, and the link carries 0 in their place.

cell_ready is 1 at all times except in core reset and during the memory initialization after it. The
block never holds the bus to manage its pool, and it drops or cuts packets instead, as the specification
describes under Admission and the cut rule. A dropped packet or cell is counted in one of the
registers DROP_FULL, DROP_POOL, DROP_INVALID, DROP_RESET or CUT_COUNT, with one exception that the
specification names: the packet whose start cell closes an open packet after a framing error. A
packet whose end cell arrives while the pool is below the reserve is not cut. It is stored whole and
goes out with a good end of packet.

AXI4-Lite
---------

The slave implements AXI4-Lite without WSTRB and without PROT. Every write is a full 32-bit word.
Registers sit at word addresses, and address bits [1:0] are ignored. At most one write and one read are
in progress. The slave may take the write address and the write data in either order or together, and
it applies the write once it has both. The write response is given after the write has been applied,
so a read issued after the response returns the new value. Each response follows within 16 cfg_clk
cycles of the request's last handshake, unless a reset comes between. bvalid and rvalid, once raised,
stay until their ready.

An address outside the register map below is answered with SLVERR at once, such a read returns 0, and
nothing reaches the core. A write to a read-only register is ignored and answered with OKAY.

The slave holds its ready outputs low while the logic behind them is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - AXI4-Lite ports
   * - cfg_rst_n
     - awready, wready, arready, bvalid and rvalid are 0 in every cfg_clk cycle that begins with the cfg
       reset synchronizer's output asserted. The ready outputs are 1 again from the first cfg_clk edge
       after that output releases.
   * - core_rst_n
     - awready, wready and arready are 0 from the first cfg_clk edge that samples the top's core reset
       register asserted, which is the fourth or fifth core_clk edge after core_rst_n falls. They are 1
       again from the first cfg_clk edge that samples both that register and the cfg synchronizer
       released. bvalid and rvalid go on as usual.

A handshake made between the fall of core_rst_n and the fall of the ready outputs is held and carried
out after the core reset.

Link output
-----------

Every ilk_tx_clk cycle carries one line of four words, so the PCS must take a line in every cycle.
There is no back-pressure. Words are burst control words, data words and idle control words, built as
the specification gives under Link words, and idle control words fill every slot that no burst uses.
Idle control words may come between any two bursts, and a burst control word that follows idle words
may carry EOP_Format 4'b0000 because it closes nothing. An idle line is four words of
64'h8000_0000_00D6_3DBA with tx_hdr at 8'hAA.
Each committed packet is sent once, in its queue's order, as bursts of up to 256 bytes, unless a reset
discards it. A packet's bursts
carry the channel number CHANNEL_MAP of its queue. Bursts of different channels interleave, and the
packets of one channel never do. A cut packet ends with an error end of packet. A packet goes out
with every byte that was stored for it, so a cut packet's last burst holds the cut cell's bytes before
the error end.

While a reset clears link N's TX FIFO, the link sends idle lines, and LINK_STATUS bit 0 of partition
N and STATUS bit 4+N read 0 until both sides run again. If ilk_tx_clkN is stopped through a core
reset, or has not run since power-up, the link side resets itself when the clock starts, with no TX
reset needed. The lines sent at the first two rising edges of the clock may still continue what the
link was sending when it stopped, and for a clock that has not run since power-up they are undefined.
From the third edge the link sends idle lines until both sides run again. The core reset has cleared
the record of open packets, so no closing burst follows (see below). No line stored before the reset
is sent after that, and link N runs again within about 7 link cycles and 7 core cycles of the clock's
first edge. While the clock stays stopped, or has not run since power-up, the two status bits read 0
and no burst is picked for link N.

After a TX reset of link N, the receiver sees the following, in this order:

#. idle lines while the link side is in reset. A burst that was on the wire stops without its closing
   word, and the idle word after it carries a CRC24 that does not cover its data.
#. one closing burst for each channel that has a packet open at the receiver, lowest channel number
   first, whatever its XOFF bit. It is the line {burst control word with SOP 0 and the channel,
   data word 64'h0, idle control word with EOP_Format 4'b0001, idle control word} followed by an idle
   line. A channel is open when its last burst control word on the wire was not followed by a control
   word with an end of packet before the next burst control word.
#. idle lines until both sides of the FIFO run again, and then the bursts picked after the reset. No
   burst from before the reset follows.

A packet that the reset broke, and that still has bursts in its queue, goes out later with its first
burst's SOP set to 1 and its CRC24 corrected, and ends with an error end of packet. Its bursts can
interleave with those of other channels as usual. No burst with SOP 0 ever reaches a channel that has
no open packet at the receiver, and every packet open at the receiver before the reset ends with an
error end of packet. A core reset clears the record of open packets, with the link clock running or
stopped, so after it, and after a TX reset that overlaps it, no closing burst is sent. The
specification lists this as a known limit of the core reset.

XOFF input
----------

In a cycle with ilkN_xoff_valid at 1, ilkN_xoff is one complete calendar of link N. A calendar may
come in every ilk_rx_clk cycle. Queue channel c of link N is stopped while bit CHANNEL_MAP[c] of the
latest calendar that has crossed is 1. The crossing and its reaction time are given in the
specification under Crossings. A calendar can be skipped when a newer one arrives first, but every
calendar that the block uses is one that was sent. After a core reset or a receive reset, every
channel of link N is XOFF until a calendar sent after the reset has crossed, even when ilk_rx_clkN is
stopped through the reset or has not run since power-up. A calendar presented before the first edge
of its range below is ignored, one presented at the last edge or later is taken, and one in between
is taken or ignored as the synchronizers resolve. Edges are rising edges of ilk_rx_clkN.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Counted from
     - Edge
     - Source
   * - the rise of ilk_rx_rst_nN, clock running
     - 5 to 8
     - reset bench, run alone: first taken at 6 on every link, and every calendar from the 8th taken
   * - the rise of core_rst_n, clock running
     - 5 to 8
     - reset bench, run alone: first taken at 7. The 8 is derived from the RTL.
   * - the first edge of ilk_rx_clkN after it was stopped through a core reset, with no receive
       reset
     - 4 to 7
     - derived from the RTL, not measured
   * - the first edge of ilk_rx_clkN after it was stopped through a receive reset, or has not run
       since power-up
     - 5 to 7
     - derived from the RTL, not measured

The first two rows hold whether the reset synchronizer releases on the third or the fourth edge
(specification, Resets). The reset bench's figures come from the project's simulator, which releases
on the fourth, so a calendar at the 5th edge can be taken where the release comes on the third. After
a core reset met with the clock stopped, the receive side is open from the 4th edge when the core has
already dropped its hold on that side before the 2nd edge sampled it.

Pass-through
------------

dn_out at a dn_clk edge is dn_in as sampled two edges earlier, bit for bit. The two stages load 0 while
the dn reset is asserted, so dn_out is 0 then, and the first dn_in sampled after the reset ends reaches
dn_out two edges later.

Scan
----

In the shift mode every clock port carries the 100 MHz tester clock, scan_en and test_mode are 1, and
scan_in[k] reaches scan_out[k] through chain k. Chains [7:0] are the top's own, and chain 8+16N+k is
chain k of partition N.

Registers
=========

Access types are RO (read only), RW (read and write) and RC (read, and any write clears it to 0 whatever
its data). Counters are 32 bits wide and saturate at their largest value. Bits not listed read as 0 and
are ignored on writes.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 11 58

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x45514D01
     - block identifier
   * - 0x0004
     - CONFIG
     - RO
     - 0x00005328
     - [6:0] CHANNELS (40), [10:8] links less one (3), [15:12] TX FIFO lines divided by 4 (5)
   * - 0x0008
     - RESERVE
     - RW
     - 320
     - [11:0] admission reserve in cells. Admission uses the larger of this and 264.
   * - 0x000C
     - FREE_COUNT
     - RO
     -
     - [11:0] free cells in the pool. 2,048 once the initialization is done.
   * - 0x0010
     - DROP_FULL
     - RC
     - 0
     - packets dropped at their start cell because the channel's full flag was set
   * - 0x0014
     - DROP_POOL
     - RC
     - 0
     - packets dropped at their start cell because fewer free cells than the reserve remained
   * - 0x0018
     - DROP_INVALID
     - RC
     - 0
     - packets dropped because their channel field is CHANNELS or more
   * - 0x001C
     - DROP_RESET
     - RC
     - 0
     - cells dropped because their packet was open across a core reset, or because they are not start
       cells and belong to no open packet
   * - 0x0020
     - CUT_COUNT
     - RC
     - 0
     - packets ended early with an error end: a cell without cell_eop that arrives with the pool below
       the reserve, a 511th cell without cell_eop, or a start cell in an open packet
   * - 0x0024
     - STATUS
     - RO
     -
     - [0] memory initialization done, [7:4] link N's TX side running (both sides out of reset), [11:8]
       link N has received a calendar since its last reset. Bits 7:4 and 11:8 come from the partitions:
       a STATUS read is sent to all four as a read of LINK_STATUS and answered once all four have
       returned.

Partition registers
-------------------

Partition N's registers start at 0x1000 + 0x800 N. Within its window the word index is
{select[2:0], channel[5:0]}, so channel c's register of a group sits at the group's offset plus 4c.

.. list-table::
   :header-rows: 1
   :widths: 13 17 7 10 53

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000 + 4c
     - QUANTUM[c]
     - RW
     - 512
     - [11:0] DRR quantum of channel c in bytes
   * - 0x100 + 4c
     - LIMIT[c]
     - RW
     - 1024
     - [11:0] queue limit in cells. The full flag of c is registered from the committed cells of c and
       LIMIT[c] of the previous cycle, and is set while the count is LIMIT[c] or more.
   * - 0x200 + 4c
     - CHANNEL_MAP[c]
     - RW
     - c
     - [5:0] Interlaken channel number of queue channel c, used in its burst control words and as its
       calendar bit
   * - 0x300 + 4c
     - QUEUE_STATUS[c]
     - RO
     - 0
     - [11:0] committed cells not yet read, [31:18] deficit in bytes, signed. The count drops in the
       cycle after a cell's data read is issued.
   * - 0x400
     - PICK_LATENCY
     - RC
     - 0
     - [3:0] largest decision-to-first-data latency in core cycles, [7:4] the latest one. A latency runs
       from the pick (cycle 0) to the cycle in which the burst's first data word is written into the TX
       FIFO. Only picks made while every earlier burst of the partition has been handed to the builder
       whole and has had its first word written are counted. Each field saturates at 15.
   * - 0x404
     - LINK_STATUS
     - RO
     -
     - [0] TX side running, [1] calendar received since the last reset
   * - 0x408
     - BURSTS
     - RC
     - 0
     - bursts whose last cell has been handed to the burst builder. Once traffic has drained with no
       link reset between, it equals the bursts seen on the link.

Registers of channels 40 to 63 (CHANNELS and above) are mapped: writes to them are ignored and reads return 0,
with OKAY. The rest of a partition's window, from offset 0x40C, is unmapped, as are 0x0028 to 0x0FFF
and every address from 0x3000.

Partition ports
===============

Every eqm_port signal is on core_clk unless the table says otherwise. Every input from the top is
registered on entry, except lk_rvalid and the link entry fields, which go straight into the link
return register, and rd_rdata, which goes straight into the input register. Every output is a register
output except lk_valid and lk_addr.

.. list-table::
   :header-rows: 1
   :widths: 22 10 6 12 50

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - core_clk, ilk_tx_clk, ilk_rx_clk
     - 1 each
     - in
     -
     - the partition's clocks
   * - core_rst_n
     - 1
     - in
     - core_clk
     - core reset from the top's synchronizer, synchronous and timed, active low
   * - ilk_tx_rst_n, ilk_rx_rst_n
     - 1 each
     - in
     - async
     - raw link resets, synchronized in the partition into their link clock and into core_clk
   * - scan_en, test_mode
     - 1 each
     - in
     -
     - as at the top
   * - scan_in, scan_out
     - 16, 16
     - in, out
     - shift
     - the partition's chains
   * - enq_valid
     - 1
     - in
     - core_clk
     - a commit message is present
   * - enq_channel
     - 6
     - in
     - core_clk
     - channel of the committed packet
   * - enq_first
     - 11
     - in
     - core_clk
     - address of its first cell
   * - enq_cells
     - 9
     - in
     - core_clk
     - its length in cells, 1 to 511
   * - enq_bytes
     - 5
     - in
     - core_clk
     - valid bytes less one of its last cell
   * - enq_error
     - 1
     - in
     - core_clk
     - the packet was cut, so it ends with an error end of packet
   * - enq_full
     - 40 (CHANNELS)
     - out
     - core_clk
     - registered full flag per channel
   * - rd_valid, rd_addr, rd_free
     - 1, 11, 1
     - out
     - core_clk
     - data read request. rd_free 1 frees the cell when it is read.
   * - rd_ready
     - 1
     - in
     - core_clk
     - the top's request queue has room, as given under Partition handshakes
   * - rd_rvalid, rd_rdata
     - 1, 256
     - in
     - core_clk
     - returned cell data, in request order
   * - fr_valid, fr_addr
     - 1, 11
     - out
     - core_clk
     - free-only request, no data read
   * - fr_ready
     - 1
     - in
     - core_clk
     - the same for free-only requests
   * - lk_valid, lk_addr
     - 1, 11
     - out
     - core_clk
     - link read request, combinational from the link return register
   * - lk_rvalid
     - 1
     - in
     - core_clk
     - the link read of the previous cycle was granted, and the fields below are its entry
   * - lk_rnext, lk_rend, lk_rbytes, lk_rerror
     - 11, 1, 5, 1
     - in
     - core_clk
     - the link entry: successor's address, whether it ends a packet, its valid bytes less one, whether
       that packet was cut
   * - reg_valid, reg_write, reg_addr, reg_wdata
     - 1, 1, 9, 32
     - in
     - core_clk
     - register access, a one-cycle pulse. reg_addr is the word index in the partition's window.
   * - reg_rvalid, reg_rdata
     - 1, 32
     - out
     - core_clk
     - register response, one pulse per access, rdata 0 for a write
   * - tx_data, tx_hdr
     - 256, 8
     - out
     - ilk_tx_clk
     - the link's line, as at the top, from the partition's last flops
   * - xoff_calendar, xoff_valid
     - 64, 1
     - in
     - ilk_rx_clk
     - the link's calendar, as at the top

Partition handshakes
--------------------

The link entry at cell address X describes X's successor S in its queue. Its 32-bit word is [10:0] S,
[11] S ends a packet, [16:12] S's valid bytes less one (31 unless S ends a packet), [17] the packet that
S ends was cut, and [31:18] zero.

A data read request is presented for exactly one cycle, and every presented request is taken. The top
keeps a queue of five requests per partition. A request that is granted leaves its queue one cycle
after its grant, while the entry behind it is already presented to the arbiters. rd_ready is a register
output, 1 in cycle t when at most one request stays queued after the departure of cycle t-1. A
partition may present a request in cycle t if rd_ready was 1 in cycle t, t-1 or t-2, so it can decide
from a registered copy of rd_ready, as eqm_port does. One request a cycle, each
granted at once, keeps rd_ready at 1. Uncontended, a request presented in cycle 1 is at the head of the
top's queue in cycle 2 and granted straight to its bank's address pins, read from its bank in cycle 3,
and at the output of the partition's input register with rd_rvalid in cycle 4. Free-only requests
follow the same handshake on fr_valid and fr_ready, with a queue of their own, and the cell is freed
in its bank's arbiter slot. The top may serve a free-only request ahead of a data read that is still
queued, so a partition issues the free-only request of a retained tail only after that cell's own data
has returned.

A partition presents at most one link read per cycle. If the read of cycle t is granted, lk_rvalid is
1 in cycle t+1 with the entry, which the partition takes into its link return register at the end of
t+1. If not, lk_rvalid is 0 in t+1 and the partition asks again, with the same request or another.

One register access is outstanding at a time. reg_rvalid pulses exactly once per access, 1 to 4 cycles
after reg_valid.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - enqueue and a free in one data bank in one cycle
     - Both happen. The allocation takes a cell that was free before the cycle, never the one being
       freed, which can be allocated only in a later cycle. A bank never sees two frees in one cycle.
   * - a read grant and a free-only request for one bank in one cycle
     - The bank arbiter grants one of them, round robin among the partitions, and the other waits. A
       free-only request counts like a read.
   * - a cell write to a bank being read
     - The allocation takes a bank with no read granted in that cycle. When only such banks have free
       cells, the write takes one of them and that bank grants no read in the cycle. The read is
       granted in a later cycle. The write never waits and cell_ready stays 1, and the delayed
       partition still gets its data in request order.
   * - two reads in one row (banks 2k and 2k+1) by two partitions in one cycle
     - Both are served in that cycle, since each partition has its own select in every row.
   * - two reads of one bank in one cycle
     - Round robin among the partitions. The loser's read is granted in a later cycle, and its data
       still returns in its own request order.
   * - the ingress link write and a link read in one link bank
     - The write wins. The read gets lk_rvalid 0 and is asked again. Link reads of two partitions in
       one link bank are granted round robin, and the loser gets lk_rvalid 0.
   * - a commit against a retained tail T
     - T is freed exactly once. If the channel's last committed cell T was read with rd_free 0, the
       next commit to the channel makes the partition free T with one free-only request, issued only
       once T's own data has returned. If the commit is registered in the partition before T's read is
       issued, that read frees T and no free-only request follows. A commit in the very cycle of T's
       read may be counted either way. T's link entry is written before the commit is sent, and no
       walker reads it before the commit that covers its successor.
   * - QUANTUM[c] written during traffic
     - The new quantum is added from channel c's next replenishment after the write is applied. The
       current deficit is kept.
   * - LIMIT[c] written during traffic
     - The full flag of the next cycle uses the new limit. Admission sees the flag up to 4 core cycles
       after a commit or read changes the count, and a packet already admitted is stored whole.
   * - CHANNEL_MAP[c] written during traffic
     - Bursts picked after the write is applied carry the new channel number, and the XOFF mask uses it
       from the next registered calendar mask. A burst already picked keeps its number. A packet that
       is in mid-packet at the write has its later bursts on the new number. The map must be
       one-to-one and may be changed only for an idle queue, as the specification requires; the block
       does not check either rule.
   * - RESERVE written during traffic
     - Start cells that arrive after the write is applied are admitted against the new reserve, never
       below 264. Open packets are cut against the new value from then on.
   * - a counter event and a write that clears the counter in one core cycle
     - A top counter (DROP_FULL to CUT_COUNT) is cleared and the event of that cycle is still counted,
       so it reads 1 afterwards. In BURSTS and PICK_LATENCY the clear wins and the event of that cycle
       is lost.
   * - an XOFF change during a burst
     - A burst is sent whole once picked. XOFF acts only on picks, so the channel's next burst waits,
       even within a packet. A burst may still be picked until the calendar has reached the pick mask,
       within the reaction time that the specification gives.
   * - calendars faster than the crossing
     - Later calendars replace earlier ones that have not crossed yet. The latest always crosses, and
       every calendar used is one that was sent.
   * - an AXI write and an AXI read of one register
     - The order is free while both are in progress, and the read returns the whole old or the whole
       new value. When the complete write and the read wait in the same cycle, the write goes first and
       the read returns the new value. A read issued after the write's response returns the new value.
       For an RC register the read returns the value before or after the clear.
   * - an AXI access and a cfg reset
     - While the cfg reset is asserted, no address or data is accepted and bvalid and rvalid are 0. An
       access in progress is abandoned without a response. A write that was accepted may or may not
       have been applied, but never twice. An access presented in the first cycle that the ready outputs
       are 1 again completes normally.
   * - an AXI access and a core reset
     - While the core reset is asserted, no address or data is accepted. An access that had already
       been passed to the core ends with SLVERR, with read data 0, and a write so ended may or may not
       have been applied before the registers returned to their reset values. An access that was
       accepted but not yet passed on waits and is carried out after the reset. An access presented in
       the first cycle that the ready outputs are 1 again completes normally.
   * - a cell in the first cycle that cell_ready rises
     - It is taken and stored. Packets that were open across the reset are dropped until their queue's
       next start cell.

QUANTUM[c] at 0 stops channel c once its deficit is used up, since replenishment then adds nothing,
while the other channels go on. LIMIT[c] at 0 drops every packet of channel c as full.
