=========================
Ruian-EQM specification
=========================

Ruian-EQM is the egress queue manager of an OLT line card's aggregation ASIC. It takes 32-byte cells
from the PON MAC cluster, one per core cycle, stores them in a shared memory of 2,048 cells and keeps
one linked list per queue. There are 256 queues. Queue q belongs to Interlaken link q[7:6] and to
channel q[5:0] of that link. Each of the four links sends its queues as bursts of 32 to 256 bytes,
chosen by deficit round robin under the link's XOFF calendar, at one 256-bit word per link cycle
(98.5 Gb/s).

The top level holds all 18 memories, the ingress pipeline, the free-cell pool, the bank arbiters, the
AXI4-Lite slave and a pass-through bus for the downstream traffic manager. Four copies of one
hardened partition, one per link, hold the per-channel state, the scheduler, the burst builder and the
crossing to the link clock. Figures in this document are planned figures or estimates derived here,
unless a run is named beside them.

The ports, the register map and the outcome of requests that meet on one resource are given in the
Ruian-EQM interface specification. This document gives the rules behind them.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - eqm_top
     - one
     - memories, ingress, free pool, bank and link arbiters, read selection, registers, AXI4-Lite
       slave, pass-through
   * - partition
     - eqm_port
     - u_port0 to u_port3, one layout placed four times
     - channel state, pick, link walkers, burst builder, TX FIFO, XOFF crossing

The main modules are these. Small building blocks (round robin, priority pick, bit search, request queue,
prefix OR) are left out.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Module
     - Job
   * - top
     - eqm_ingress
     - cell bus input register, admission, cut, tail and length updates, link write, commit, memory
       initialization
   * - top
     - eqm_free_pool
     - the eight free maps, the allocation search and FREE_COUNT
   * - top
     - eqm_bank_arbiter, eqm_link_arbiter
     - data bank grants with the write's bank choice, and link bank grants
   * - top
     - eqm_read_select
     - each partition's row selects and AND-OR tree
   * - top
     - eqm_config (eqm_axi_slave, eqm_reg_bridge, eqm_regs)
     - AXI4-Lite slave, the cfg and core crossing, top registers and the partition register bus
   * - top
     - eqm_passthrough (eqm_dn_stage u_stage1, u_stage2)
     - the two dn_clk stages
   * - partition
     - eqm_channel, eqm_scheduler, eqm_pick_arbiter, eqm_xoff_mask
     - channel state and deficits, the registered eligibility and the one-cycle pick, the mapped XOFF
       mask
   * - partition
     - eqm_walker, eqm_link_request, eqm_read_issue
     - the two link walkers, link reads and refills, data reads in pick order with the builder's
       reservation
   * - partition
     - eqm_tx_path (eqm_burst_builder, eqm_lane_packer, eqm_tx_fifo, eqm_tx_output)
     - control words and CRC24, packing into lines, the TX FIFO and the link output
   * - partition
     - eqm_xoff_sync, eqm_port_regs
     - the calendar crossing and the partition registers
   * - both
     - eqm_reset_sync, eqm_sync_bit, eqm_clock_gate, eqm_crc24
     - reset synchronizer, two-flop synchronizer, clock gate wrapper and CRC24 update

The sizing parameter is CHANNELS, the number of channels per link, a constant of the package
eqm_pkg. It is 40. The requirements accept 40 to 64, with 64 planned, and 40 was taken from the
first synthesis, as derived under Partition outline. Every module's CHANNELS parameter defaults to the
package constant, and eqm_top instantiates the partitions without an override, because a hardened
block is signed off as it was built. A queue is still named by 8 bits (link q[7:6], channel q[5:0]),
so channel fields 40 to 63 remain on the cell bus. Such a queue is invalid, and its packets are dropped
and counted. The Interlaken side keeps its full width: CHANNEL_MAP can name any of the 64 channels of
the calendar and of the control word.

The memories sit behind wrappers so that the logic never names a macro.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Memory
     - Macro, wrapper
     - Count
     - Contents
   * - data banks
     - fakeram7_256x256, eqm_data_bank (u_data_bank0 to 7)
     - 8
     - cell data. A cell address is {bank[2:0], row[7:0]}.
   * - link banks
     - fakeram7_256x32, eqm_link_bank (u_link_bank0 to 7)
     - 8
     - for the cell at the same address, the address of its successor in the queue, whether the
       successor ends a packet, the successor's byte count and whether that packet was cut
   * - tail memory
     - fakeregfile_128x64, eqm_queue_ram (u_tail_ram)
     - 1
     - per queue, two queues a word under the write mask: the tail cell, its valid bit and the first
       cell of the packet being received
   * - length memory
     - fakeregfile_128x64, eqm_queue_ram (u_length_ram)
     - 1
     - per queue: the length of the packet being received in cells, and its drop state

The macros keep their contents through reset and start with unknown contents. The kit gives them a
typical timing view only, so every timing figure on a macro path is an estimate, timed with a 10%
derate.

The project keeps its own simulation models of the three macros, because the kit's model of the
two-port macro has other ports. Every macro reads synchronously, with the data in the next cycle. Its
output is unknown after a cycle without a read (for the single-port macros also after a write), its
contents start unknown, and an unknown control corrupts the whole array. A read of the two-port macro
in the cycle of a write to the same word returns the old word, and its writes are masked bit by bit.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - Clock
     - Frequency
     - Source
     - Domain
   * - core_clk
     - 900 MHz (1.111 ns)
     - chip PLL
     - everything not listed below, at both levels
   * - cfg_clk
     - 450 MHz (2.222 ns), edge-aligned with core_clk
     - same PLL, halved
     - AXI4-Lite slave at the top. Paths to and from core_clk are timed, not crossings.
   * - ilk_tx_clk0 to 3 (ilk_tx_clk in the partition)
     - 384.8 MHz (2.598 ns), the lane rate divided by 67
     - each link's PCS
     - TX FIFO read side and TX output registers
   * - ilk_rx_clk0 to 3 (ilk_rx_clk in the partition)
     - 384.8 MHz, within 100 ppm
     - recovered per link
     - XOFF calendar capture
   * - dn_clk
     - 1.0 GHz
     - downstream traffic manager
     - the two pass-through stages only

The link clocks and dn_clk are asynchronous to core_clk and to each other. Setup uncertainty is 30 ps
on core_clk and dn_clk, 60 ps on cfg_clk and 80 ps on the link clocks. Hold uncertainty is 10 ps on
every clock.

There are two modes. In ``func`` the block runs as described here, with scan_en and test_mode held at
0. In ``shift`` every clock port carries the 100 MHz tester clock, all in phase, and scan_en and
test_mode are held at 1. Both modes are timed at SS (0.63 V, 100 C) for setup and hold, and hold is
also timed at TT and FF.

Queue protocol
==============

Normal operation
----------------

A packet arrives as a run of cells on the cell bus, all tagged with its queue, the first marked by
cell_sop and the last by cell_eop. Cells of different queues may interleave. The top stores each cell
and links it behind its queue's tail. A partition learns of a packet only once its last cell is
stored, and then it can send the whole packet without waiting on the input.

1. **Enqueue.** An accepted cell gets a free cell A in a data bank that no partition reads in that
   cycle. The data reads wait in the top's request queues one cycle before the bank access, so the
   allocation, which sits beside the bank arbiters, knows them a cycle ahead. The write turns in order
   over the banks that have a free cell and no read request. When the only banks with free cells are
   banks with a read request, the write takes one of them. The read granted there is not taken and is
   arbitrated again in the next cycle, so its data comes a cycle later and still in order. A free-only
   grant in that bank still happens in the cycle. The write never waits.
2. **Link write.** The data is written to A. If the queue's tail T is valid, the link entry of T
   becomes {A, end, bytes, error} one cycle later, written from a register, and the tail memory
   records A. This is the one data write and the one link write of the cycle, and the link write
   always wins its bank.
3. **Commit.** Once the packet's last cell is written and its link entry is in place, the queue's
   partition receives one commit message {channel, first cell, cells, last cell's bytes, error}.
   Partitions schedule committed cells only.
4. **Walk and read.** Each channel keeps its head, the prefetched next cell, its committed cell count,
   its deficit and its quantum. A channel with no unread committed cell takes its head from the
   commit's first cell. Otherwise the next packet is found through the link entry of the last known
   cell. A burst's chain of cells is walked through the link banks, and a cell's data is read only
   after its own link entry has come back, end cells included, with the one exception below. A link
   walker that reaches the end of a burst carries on into the same channel's next committed cells, up
   to 8 addresses ahead, so that one channel alone can hold its link at full rate. Each partition has
   two walkers.
5. **Free.** A data read frees its cell, except for the last committed cell of a channel, whose link
   entry is never read. That cell is read with rd_free at 0 and stays allocated as the retained tail,
   because the ingress may still write its link entry. Whether a commit in the same cycle counts is
   free, since both orders are safe. The retained tail is freed by a free-only request, issued once the
   next commit to its channel has arrived and the tail's own data has returned, so the free never
   overtakes the read. The bank arbiter grants it like a read, in that bank's slot. A channel holds
   one retained tail at a time, and the read of its next last committed cell waits while the previous
   one's free-only request is still to be issued.
6. **Free pool.** The top keeps one 256-bit free map per bank. In one cycle a bank sees at most one
   free (a read grant or a free-only grant) and one allocation in another bank or of another bit. It
   never sees two frees.

Every queue that has stored a cell since the last core reset keeps one retained tail for good. Once
traffic has drained, the pool therefore holds 2,048 cells less one for each such queue, and free,
allocated and retained cells always add up to 2,048.

Admission and the cut rule
--------------------------

Admission is decided at the start cell, and a dropped packet is dropped whole and counted. The
admission reserve is the larger of the RESERVE register and 264 cells.

* A start cell of an invalid queue (channel field of CHANNELS or more) is dropped (DROP_INVALID).
* A start cell is dropped (DROP_FULL) when its channel's full flag is set. A partition raises the
  flag of channel c, registered, when the committed cells of c reach LIMIT[c].
* A start cell is dropped (DROP_POOL) when fewer free cells than the reserve remain at its arrival.

The ingress checks the reasons in this order and counts a dropped packet once, in the counter of the
first reason that holds. A start cell of queue 3 with LIMIT[3] at 0 that arrives below the reserve is
therefore counted in DROP_FULL only. The full flags of channels 40 to 63 are tied to 0 at the top, so
an invalid queue never reads a flag that does not exist.

The later cells of a dropped packet are dropped without a count. A cell that is not a start cell and
belongs to no open packet is dropped and counted in DROP_RESET.

A packet that has been admitted is never dropped once it has stored a cell, because the partition
could not tell its cells from those of the queue's next packet. Instead it is cut. When a later cell
of an admitted packet arrives without cell_eop while fewer free cells than the reserve remain, that
cell is still stored and becomes the packet's end cell with the error flag set (in its predecessor's
link entry and in the commit) and a byte count of 31. The packet is committed and later sent with an
error end of packet, and the rest of its cells are dropped without a count until the queue's next
start cell. CUT_COUNT counts the packet. The same cut applies to a packet whose 511th cell does not
carry cell_eop.

A cell that carries cell_eop is never cut, because ending its packet normally takes the same cell.
Below the reserve it is stored as the packet's end cell without the error flag, with its own
cell_bytes, and the packet goes out with a good end of packet and no count in CUT_COUNT. For example,
with RESERVE at 320 and 319 cells free, the second cell of a two-cell packet ends it normally. Nothing
of the packet is left after it, so a later cell of that queue that is not a start cell belongs to no
open packet and is counted in DROP_RESET.

A start cell that arrives while its queue has an open packet (a framing error of the source) is
stored as the open packet's error end cell, whether or not it carries cell_eop, and CUT_COUNT counts
the open packet. Its byte count is its own cell_bytes if it carries cell_eop and 31 otherwise. If it
carries cell_eop, a later cell of the queue that is not a start cell is counted in DROP_RESET.
Otherwise the cells after it are dropped without a count until the next start cell.

The framing error loses more than the rule strictly needs, and we list it as a known limit. The new
packet is lost without a count of its own. Take packet P1 open in queue q when P2 arrives with a
start, a middle and an end cell. P2's start cell becomes P1's error end and P2's later cells are
dropped, so CUT_COUNT counts P1 and no counter counts P2. This is the one dropped packet that no
counter shows.

Below the reserve, every open packet takes at most one more cell, its cut cell or its end cell, and
the start cell that opens the last packet takes one of the free cells itself. The reserve must be at least
the number of queues plus one, plus the number of cycles by which the free count that admission uses
lags the allocations. With 256 queues the floor of 264 allows a lag of up to 7 cycles, so a cut cell
always finds a free cell. Admission compares with the free count after the cell in the allocation
stage has taken its cell, so the allocations lag by no cycle. Frees reach the count two cycles after
their grant, which only makes admission stricter.

Because the block cuts instead of waiting, cell_ready is low only in core reset and during the memory
initialization that follows it, and open packets can never deadlock the pool.

Scheduling
==========

Pick
----

Each partition picks at most one burst per core cycle, with a rotating priority over its 40 channels
that starts after the last winner. A channel c is eligible when all of these hold:

* it has committed cells, its head is known, and so is the next cell unless the head alone makes the
  burst,
* its mapped XOFF bit (the calendar bit CHANNEL_MAP[c]) is clear,
* no burst of its own is still waiting for its charge, and a walker is free if the burst needs one,
* its deficit is greater than zero,
* the link's TX side is running, its TX reset is not asserted in core_clk, and a complete calendar has
  been received since the last reset,
* the read issue's queue of picked bursts (four entries) has two entries free.

The builder's room is not part of the pick. The read issue checks it before each data read, as given
under TX FIFO.

The pick fills most of a core cycle, so each channel's eligibility is precomputed and registered,
and the winner's state is updated in the next cycle from the registered grant. No adder sits in the
pick loop. In the pick cycle only the winner's head address goes out, straight into the read request
register when the read issue is idle. The XOFF calendar is mapped through CHANNEL_MAP into a registered
pick mask, so the map costs no time in the pick.

Channel map
-----------

CHANNEL_MAP[c] gives the Interlaken channel number of queue c on its link, used in the burst control
words and to select the queue's bit of the XOFF calendar. It resets to the identity. A burst takes
its number at the pick and keeps it.

The map of a link must be one-to-one over its 40 queues, and an entry may be written only while its
queue is idle, with no committed cells and no packet begun on the link. Otherwise the link's output is
undefined. For example, two queues mapped to channel 5 interleave the bursts of two packets on channel
5, and an entry changed from 5 to 9 in mid-packet leaves channel 5 open at the receiver and starts
channel 9 with a continuation. To swap two numbers, both queues must be idle.

Bursts
------

A burst runs from the channel's head for up to 8 cells (256 bytes) or to the end of its packet,
whichever comes first. A packet longer than 256 bytes is therefore sent as 256-byte bursts followed by
one final burst with the rest, and each of these bursts is a pick of its own, so bursts of other
channels can come between them.

No burst is shorter than 32 bytes on the link. A burst with fewer than four data words is padded with
idle control words after its data, so that it takes four word slots, and the first of them is the
burst's closing control word. Only a one-cell burst of under 32 bytes needs this. For example, a
260-byte packet is 9 cells. It goes out as a 256-byte burst with SOP, then a 4-byte burst made of one
data word and three idle control words, the first of which carries EOP with 4 valid bytes and the
CRC24.

Deficit round robin
-------------------

Each channel has a signed deficit in bytes and a quantum (QUANTUM[c], 0 to 4,095 bytes). A burst is
charged its payload bytes. Padding and control words are not charged.

* A burst of one or two cells is charged in the cycle after its pick, because its length is known
  from the head's and the next cell's link entries. A one-cell burst is charged its cell's bytes, and
  a two-cell burst 32 bytes plus the second cell's bytes.
* A burst of three to eight cells is charged when its walker finds its last cell, since only then is
  its length known.
* In both cases the channel is not picked again before its charge has landed.

When no backlogged channel (one with committed cells and its XOFF bit clear) has a deficit above zero,
QUANTUM[c] is added to the deficit of every backlogged channel c in one cycle. The decision is taken
from the registered flags of the previous cycle and never in two consecutive cycles, so a
replenishment is always seen before the next one is decided. A channel whose count of committed cells
falls to zero has its deficit set to zero. QUANTUM[c] at 0 therefore stops channel c once its deficit
is used up, while the other channels go on.

The XOFF mask takes a quarter of the channels each cycle, refreshing every bit within four cycles of
a calendar or map change, so the channels that one calendar releases become backlogged over up to four
consecutive cycles. A replenishment that lands in that time serves only the channels already released,
and the others wait for the next one, after the first ones have used their deficits.

A small quantum also limits a channel that is alone on its link. Its 256-byte burst is charged only
when its walker finds the last cell, and the 256 / QUANTUM replenishments then follow at least two
cycles apart before the next pick. The rates that the workload run measures with
``+lone_quantum=N`` (seed 1, below) fit a burst time of about 11 + 2 x 256 / QUANTUM core cycles to
within 3 points, that is, a charge that lands about 7 cycles after the pick and a next pick about 4
cycles after the last replenishment. At full rate a burst leaves every 19.3 core cycles, so four
replenishments are the most that fit, and QUANTUM must be at least 64 bytes for a channel alone to
hold its link at full rate with 256-byte bursts. At 32 a burst takes about 27 cycles, and at 16 the
link runs at under half its rate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - QUANTUM of the lone channel (bytes)
     - Link words busy
     - Link rate (Gb/s)
   * - 16
     - 46.1%
     - 45.4
   * - 32
     - 73.7%
     - 72.6
   * - 40
     - 83.4%
     - 82.2
   * - 48
     - 91.7%
     - 90.3
   * - 56
     - 97.1%
     - 95.6
   * - 64, and 512 (the reset value)
     - 100%
     - 98.5

A channel with a deficit of 1 can still send a 256-byte burst, so in operation the deficit stays above
-256 and never exceeds the channel's quantum (at most 4,095). The 14-bit deficit saturates, but in
operation it never reaches its limits. Over any stretch in which channel c stays backlogged and sees k replenishments, it sends
k times QUANTUM[c] bytes, within QUANTUM[c] + 255 bytes either way. Shares therefore converge to the
ratio of the quanta, whatever the packet sizes.

As an example, take channel A with 96-byte packets (three-cell bursts) and channel B with 256-byte
packets on one link, both with a quantum of 512 and always backlogged.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30

   * - Round
     - Channel A: deficit, bursts, bytes
     - Channel B: deficit, bursts, bytes
   * - 1
     - 512, six bursts, 576, ends at -64
     - 512, two bursts, 512, ends at 0
   * - 2
     - 448, five bursts, 480, ends at -32
     - 512, two bursts, 512, ends at 0
   * - 3
     - 480, five bursts, 480, ends at 0
     - 512, two bursts, 512, ends at 0

After three rounds each channel has sent 1,536 bytes, and the pattern repeats.

Link words
==========

Every link cycle carries one 264-bit line of four 64-bit words. Word w of a line is
tx_data[64w+63:64w] with its 2-bit header tx_hdr[2w+1:2w], and word 0 goes first on the wire. A data
word has the header 2'b01 and a control word 2'b10. Idle control words fill every slot that no burst
uses.

Byte i of a burst is in its data word floor(i/8), at bits [8(i mod 8)+7 : 8(i mod 8)], which is the
byte order of the cell bus. Unused bytes of a burst's last word are 0.

Control words follow the Interlaken Protocol Definition, Revision 1.2. The fields that the block uses
are these.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Value
   * - 63
     - control
     - 1
   * - 62
     - type
     - 1 for a burst control word, 0 for an idle control word
   * - 61
     - SOP
     - 1 when the burst that this word opens starts a packet
   * - 60:57
     - EOP_Format
     - for the burst that this word closes: 4'b0000 no end of packet, 4'b0001 error end of packet,
       4'b1bbb end of packet with bbb valid bytes in the last data word (3'b000 means 8)
   * - 56
     - reset calendar
     - 0
   * - 55:40
     - in-band flow control
     - 0
   * - 39:32
     - channel
     - CHANNEL_MAP of the opening burst's queue, zero-extended. 0 in an idle control word.
   * - 31:24
     - multiple use
     - 0
   * - 23:0
     - CRC24
     - see below

A burst is closed by the next burst's burst control word when that burst follows at once, and by an
idle control word otherwise. The closing word's EOP_Format and CRC24 describe the closed burst, and its
SOP and channel describe the opening burst, if there is one. A burst control word with SOP 0 continues
a packet of that channel. The builder holds a burst's closing word until the next burst's first cell
arrives, or until the link side is within 4 lines of needing it. In the second case the closing word
is an idle control word and the rest of its line is idle. When the next burst is not yet whole in the
TX FIFO at the link side, the shared word goes out as an idle control word that closes the previous
burst, and the burst control word follows later, closing nothing (EOP_Format 4'b0000, CRC24 over
itself). Idle words may therefore come between any two bursts.

The CRC24 of a control word covers the data words since the previous control word and then the
control word itself with its CRC24 field at zero. It uses the Interlaken polynomial 0x328B63
(x^24+x^21+x^20+x^17+x^15+x^11+x^9+x^8+x^6+x^5+x+1), starts from all ones, takes each word from bit 63
down to bit 0, and is inverted into bits 23:0. Words are taken in wire order, word 0 of a line first.
An idle control word that closes nothing is therefore always 64'h8000_0000_00D6_3DBA, and an idle line
is four of them with tx_hdr at 8'hAA.

A 256-byte burst takes 33 words: its burst control word and 32 data words, the closing word being
the next burst's control word. That is 8.25 link cycles, so a link at full rate needs 8 cells every
19.3 core cycles, or 0.415 cells per core cycle. Two links at full rate need 0.83, within the input's
one cell per cycle, and four links share what the input gives.

TX FIFO
=======

Each partition crosses to its link clock through an asynchronous FIFO of 20 lines of 264 bits
(FIFO_LINES in the package, 5,280 flops), each line a flop group behind its own clock gate. The write
side stores up to two lines a cycle, on separate buses for even and odd lines, so the depth must be
even. The read side starts a burst only when the burst and its closing control word are whole in the
FIFO, so a burst never runs dry on the link. Until then it sends lines of idle control words.

The depth is set by back-to-back 256-byte bursts at full rate. Burst N can start on the link only once
its closing word has crossed, and the builder writes that word together with the first cell of burst
N+1. At that moment the write side must have room for all of the following.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Held in the FIFO or against it
     - Lines
   * - burst N from its opening word to its closing word (34 words)
     - 8.5
   * - the first cell of burst N+1 (4 data words)
     - 1
   * - lines of burst N-1 still to be sent ahead of burst N. The read side learns of a write 2 to 3 link
       cycles after it, and it sends one line every link cycle.
     - 3
   * - lines already sent that the write side still counts. The read pointer takes up to 3 core cycles
       (1.3 link cycles) to cross back.
     - 2
   * - reads reserved in flight. A read holds its words for four cycles, from the partition's request
       register to the builder, reads are issued at up to one a cycle, and each holds 4 words.
     - 4
   * - the 3 words that the builder keeps back near a control word (see below)
     - 0.75
   * - total
     - 19.25

Rounded up to an even depth, that gives 20 lines. Note that this exceeds the 12 to 16 lines that the
plan allowed, because the plan counted only the burst, its closing word and the synchronizer lag. The
extra 1,056 flops are part of the partition size derived under Partition outline.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run, 256-byte bursts at full rate
     - 16 lines
     - 20 lines
   * - TX path alone, cells presented one every two cycles or one every cycle, in both simulators
     - 123 of 964 bursts in 33 words, link 92.99% busy
     - 1,037 of 1,037 bursts in 33 words, link 100.00% busy
   * - top-level testbench, workload run, link_gbps
     - 93.652
     - 98.509

The TX path runs used a testbench of the TX path alone, which is not kept in the repository, and the
16-line workload run was made on a working copy with the read issue's room compare already corrected.
The 20-line workload figure comes from the sign-off bench run of the RTL at commit 085c304.

A pointer is {lap, line}, six bits. A depth that is not a power of two has no plain Gray counter, so a
pointer crosses as the Gray code of its place in the range 12 to 51 (32 - 20 to 31 + 20). Lap 0 takes
the places 12 + line and lap 1 the places 32 + line. The range is centred on 32, so the wrap from 51
back to 12 changes only the top bit, and every step changes exactly one bit. The codes are XORed with
the code of place 12, so that the reset pointer crosses as zero, the value that the synchronizers
reset to. The write side publishes its pointer one line per core cycle, even in a cycle in which it
stores two lines, so that no more than one bit changes per core edge. The RTL takes any even depth
up to 30 from the package.

The builder reports its free words to the read issue in a register, bld_free_words, which is 0 while
the TX side is not running and at most 77 (80 less 3). In cycle t+1 it counts every cell presented up
to cycle t, at 6 words for a burst's first cell (5 when that cell takes an owed closing word, and 5 for
a short burst) and at its own words for every other cell. It keeps 3 words back while the link side is
within 6 lines of the last control word written. The read issue reserves 6 words for a burst's first
cell (its burst control word, four data words and the closing word) and 4 for every later cell when it
issues the cell's data read, and releases the reservation when the cell is presented. It issues a read
only when bld_free_words less its outstanding reservation covers the cell's reservation. The free count
can fall below the outstanding reservation for a cycle (by the 3 words when the margin starts), and the
read issue then takes the room as zero, never as a wrapped difference. A presented cell therefore
always finds room, and the builder never drops or stalls one. With the link clock stopped under a
backlog the FIFO fills to 19 lines, where bld_free_words is 0 with about 5 words still free. When the
clock then runs one edge at a time with long pauses, all 20 lines can hold data at times, and the write
pointer then stands on the oldest line, which the write side must leave alone until the read side has
sent it. The link_reset run steps every link's clock in this way.

Pipelines and the cycle budget
==============================

At SS a scan flop (SDFHx1, RVT) takes 118 to 125 ps from clock to output and 36 ps of setup. Of the
1,111 ps period, 30 ps go to uncertainty, and the 5% derate takes 54 ps of the 1,081 ps that remain.
Less the slowest clock-to-output and the setup, that leaves 1,027 - 125 - 36 = 866 ps for logic and
wire in a stage. A loaded RVT gate at SS takes 50 to 75 ps with its wire (the kit's NAND2xp5 driving 3
to 6 fF from a 40 ps input slew gives 49 to 76 ps), and the clock-to-output itself is about two such
delays. At about 67 ps a level, 866 ps holds about 13 gate levels. The pick and the link walk may use
LVT and SLVT cells, within the 35% SLVT share. A macro read takes 218 ps and its setup 50 ps, both
with the 10% derate on top.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Path
     - Cycles
     - How it fits
   * - pick: registered eligibility, 40-way rotating choice, winner's head address to the read request
       register
     - 1
     - eligibility is precomputed and registered, and the winner's deficit is written back in the next
       cycle
   * - partition read request register to the top's request queue
     - 1
     - lets the allocation see the reads a cycle ahead
   * - head of the request queue to bank arbiter to data bank address
     - 1
     - round robin per bank, one read or free per bank per cycle. There is no grant register, because
       the macro's own address latch is the register at the end of this cycle.
   * - data bank output to the partition's own 2:1 select in the row, its AND-OR tree, its input
       register
     - 1
     - the single cycle that the 8-cycle bound leaves. There are four selects per row, so two reads in
       one row never collide.
   * - link return register to next address to link arbiter to link bank address
     - 1
     - combinational out of the partition. The link banks stand beside the partitions.
   * - cell bus pins to input register
     - 1
     - register at the west edge, 500 ps input delay

First data is the cycle in which a burst's first data word enters the link's TX FIFO, counted from
the pick as cycle 0. Uncontended, it is cycle 7, against a limit of 8. The workload run of the
sign-off bench (RTL at commit 085c304) reads 7 from PICK_LATENCY on all four links.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - pick
   * - 1
     - read request registered in the partition
   * - 2
     - read request at the head of the top's request queue, granted to the bank's address pins
   * - 3
     - bank read
   * - 4
     - data in the partition's input register
   * - 5
     - control word and lane alignment
   * - 6
     - CRC24 and packing
   * - 7
     - TX FIFO write

PICK_LATENCY counts from the pick to the cycle in which the builder writes the burst's first data
word, which it signals three cycles after it was given the burst's first cell. It counts only picks
made while every earlier burst of the partition has been handed to the builder whole and has had its
first word written, so it measures uncontended picks only.

A burst reaches the TX pins later, by the crossing and, for a burst longer than a line, the time to
store it whole. We expect a one-cell burst to reach the pins 13 to 15 core cycles after its pick and
a 256-byte burst 26 to 28. The testbench reports the latency at the pins counted from the end cell's
transfer on the cell bus, since the pick is not visible at the ports. That adds the ingress pipeline,
the commit and the channel's first link read. On an idle block the workload run gives 26 to 28 core
cycles for a one-cell packet and 47 to 48 for a 256-byte packet, counted to the first data word at
the pins and rounded up, over seeds 1 to 64, which draw the link clocks' phases. These are typical
figures, not limits.

A chain walks at one cell per two cycles, about 0.46 cells per cycle with write conflicts, against the
0.415 that a link at full rate needs. The second walker keeps reads ahead when several channels are
active.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - From, to
     - Scheme
   * - core_clk to ilk_tx_clk
     - the TX FIFO above, with the write side's reset through a reset bridge, and the registered core
       reset through a reset bridge of its own, which resets the link side and clears the link
       output's record of open packets (see Resets).
   * - core_clk to ilk_rx_clk
     - the core side's reset of the XOFF handshake through a reset bridge, and its hold level through
       a two-flop synchronizer with no reset.
   * - ilk_rx_clk to core_clk
     - request and acknowledge toggles, each through two flops. The sent calendar stays frozen until the
       acknowledge returns, and a newer calendar waits in a pending register, so the latest one still
       wins and every calendar the core uses is one that was sent.
   * - link resets to core_clk
     - the raw link reset has its own core_clk synchronizer, so a stopped link clock can't hide it.
       The partition stops picking for that link while it is asserted.
   * - cfg_clk and core_clk
     - synchronous and timed. Register commands carry a toggle, so a two-cycle cfg pulse acts once.
       Both ends of every toggle pair are reset by either domain's reset.

The pick mask is refreshed a quarter of the channels at a time, so that each of the ten 64-way
selects of the calendar serves four channels, and every mask bit follows a new calendar or map within four core
cycles. A calendar sampled at an ilk_rx_clk edge therefore governs every pick made more than 4
ilk_rx_clk cycles and 14 core_clk cycles (26.0 ns) later, unless a later calendar has replaced it. That
allows for one handshake already in flight (4 core cycles to reach the core and 4 receive cycles for its
acknowledge, one of which has passed), the calendar's own crossing (4 core cycles), the mask (4), the
eligibility register and the pick, with one receive cycle of margin. A burst picked before the change
is sent whole.

From its pick, a burst's control word reaches the TX pins last when the read issue's queue and the
TX FIFO are both full. The queue then holds up to three bursts ahead of it, 8.5 lines each at 256
bytes, and the FIFO up to 20 lines, which the link sends at one line a link cycle, so 45.5 lines go
out first (118.2 ns at 384.8 MHz). The burst is written while they drain, and the first line's
crossing and the output register add about 5 link cycles, for at most about 50 link cycles (130 ns)
from the pick. A receiver must therefore take the bursts of a channel for up to 26.0 + 130 = 156 ns
after the edge at which it sampled the calendar that stops the channel, and XOFF can only be judged
at the pins with that allowance. This follows from the sizes above and has not been measured.

Every crossing is bounded by set_max_delay -ignore_clock_latency of one core period, with false paths
for hold. dn_clk has no crossing. No combinational path leaves a partition and returns to it in the
same cycle.

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously: core_rst_n, cfg_rst_n,
dn_rst_n, ilk_tx_rst_n0 to 3 and ilk_rx_rst_n0 to 3. A raw reset reaches only the reset synchronizer
(eqm_reset_sync) of each domain that it clears. The synchronizer is two DFFASRHQNx1 flops, which assert
without a clock, followed by two ordinary scan flops on the same clock. Logic uses only the last flop's
output, so the reset reaches running logic on a clock edge and is never asynchronous there. The
synchronized reset asserts on the second rising edge after the raw reset falls, and deasserts on the
third or fourth rising edge after it rises, depending on whether the first edge meets the flop's
recovery time, so a testbench must not count these cycles exactly. The two simulators that run the
testbench differ here. With the kit's DFFASRHQNx1 model and the raw reset released 0.3 ns after an
edge, the project's simulator releases on the fourth edge and Verilator on the third, while both
assert on the second. Every flop after a synchronizer
has a synchronous reset, because ASAP7's scan flops have none. In test_mode the synchronizer's output
is taken from the raw reset port, so that scan capture controls the resets. The DFFASRHQNx1 flops are
the only flops outside the scan chains. The reset bridges of each partition (under Each reset alone)
are the same flops, cleared by a registered reset of core_clk in place of a raw reset. Their output
asserts without a clock and clears the record of open packets and the receive side directly, so
those registers can enter reset one link edge apart. The TX FIFO's read side takes it through a
register, so that every read flop enters reset on the same edge. The bridges have no test-mode
override.

core_rst_n is synchronized once at the top. Two sets of registers after the synchronizer are loaded on
the same edge: the one that resets the top's own logic (and eqm_config's core end) and one register per
partition that drives its core_rst_n port as a timed synchronous signal. Each partition registers
core_rst_n on entry, like every other input from the top, so its logic enters and leaves reset one core
cycle after the top's. Nothing reaches a partition in that cycle, because cell_ready stays low through the memory
initialization, and by the AXI reset timing in the interface specification a register access reaches
the partitions only several cycles after the top leaves reset. Each partition
synchronizes its own link resets into their own clocks and into core_clk.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does
   * - core_rst_n
     - resets all core logic at both levels and returns every register to its reset value. It clears
       both sides of every TX FIFO, a link side whose clock is stopped when the clock starts, and the
       links send idle control words until both sides are running again. All channels are XOFF until a calendar arrives. After the reset the ingress initializes
       the tail and length memories. The cells of a packet that was open across the reset are dropped
       and counted (DROP_RESET) until the queue's next start cell. The AXI ready outputs are low while
       it is asserted.
   * - cfg_rst_n
     - resets the AXI4-Lite slave and both ends of the cfg and core toggle pairs. An access in progress
       is abandoned, and no register write is applied twice or from a stale toggle. Register contents
       and traffic are untouched.
   * - dn_rst_n
     - the two pass-through stages load 0, so dn_out is 0 while it is asserted. Nothing else.
   * - ilk_tx_rst_nN
     - clears both sides of link N's TX FIFO, and the link sends idle control words once its clock runs
       out of reset. Partition N stops picking from the cycle after the reset asserts in core_clk until
       its TX side runs again. Cells that were in the FIFO are already freed and are lost. After
       the reset the link first closes, with an error end of packet, every packet that the receiver
       has open, and the rest of a packet that the reset broke goes out later as a packet of its own
       with SOP and an error end, as given below.
   * - ilk_rx_rst_nN
     - clears both ends of link N's XOFF handshake (request and acknowledge toggles, pending register,
       core copy) and sets all 64 XOFF bits of link N. Picks on link N resume only once a complete
       calendar has crossed after the reset.

Either of the two resets of a FIFO or handshake clears both of its ends. After its own reset, the write
side of the TX FIFO holds until the read side has answered that it has been reset since and runs
again, and the read side holds until it sees the write side out of reset, so the order and the overlap
of the two resets do not matter. After a link TX reset, the core side also holds the builder in reset until every burst picked
before the reset has been handed over, so that no burst reaches the link in part. Meanwhile the read
issue counts the builder as 80 free words, so that those reads finish and their cells are freed.

The write side carries its reset to the link side through a reset bridge (eqm_reset_bridge): two of
the kit's flops with an asynchronous clear, cleared by the registered reset level and released on the
link clock's second edge after the level falls. The bridge reads low from the level's rise, with the
link clock running or stopped, so a write side reset that meets a stopped clock, power-up included,
waits in the bridge and resets the read side from the clock's first edges, with no TX reset needed.
A register after the bridge carries the reset to the read logic, so that every read flop enters reset
on the same edge, and the link sends idle lines meanwhile. The read side answers through two flops
that the bridge clears at once and that rise only after two read-side edges in a row out of reset.
The write side runs only once that answer has crossed back through a synchronizer that its own reset
clears. An answer therefore never comes from a register that has not been clocked since the reset,
and two clean edges are asked for because on the first edges of a clock that has never run the link
side's own TX reset is still random, until the one held in its synchronizer lands. A TX reset
reaches the read side by itself, and a clock that stops on either side only delays the handshake.

A TX reset loses the lines in the FIFO and every burst picked before it, so the core cannot know
which packets the receiver has open. The link output therefore keeps that record itself, from the words
that it sends. It holds one open bit for each of the 64 channel numbers. A burst control word sets the
bit of its channel, and a control word whose EOP_Format is not 4'b0000 clears the bit of the burst
that it closes. A burst cut by the reset leaves its bit set, because the idle words that follow it
close nothing. Only a core reset clears the record, through the core reset's bridge on the link clock,
which no link reset touches, so a TX reset finds the record as the receiver last saw it. The bridge
clears the record from the clock's first edge after a core reset, also one met with the clock
stopped.
Lines that were in the FIFO but never sent leave no trace in it, which is why the record follows the
wire and not the writes into the FIFO. A record kept at the writes would open channels whose bursts
the reset then discards, and the closing burst on such a channel would be a continuation that the
receiver cannot place.

After each reset of the TX side, the output closes every channel that is open in the record before it
sends any line from the FIFO. Only the link side's own reset (tx_side_rst) starts the closings, which
go out once it ends. The FIFO's read side can enter its reset up to two link edges before it, through
the write side's bridge, and the output then sends idle lines but no closing burst, so the receiver
always sees the link side's idle lines first. After a core reset the record is empty, so only a TX reset without a
core reset leads to closing bursts. A closing burst is one line followed by an idle line, so that it
fills the four word slots of the shortest burst:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Closing line for channel c
   * - 0
     - burst control word, SOP 0, EOP_Format 4'b0000, channel c, CRC24 over itself
   * - 1
     - data word 64'h0
   * - 2
     - idle control word with EOP_Format 4'b0001 (error end of packet), CRC24 over word 1 and itself
   * - 3
     - idle control word 64'h8000_0000_00D6_3DBA

Channels are closed from the lowest number up, one every two link cycles, so 40 open channels take
80 link cycles (208 ns). A closing burst is sent whatever the channel's XOFF bit, because XOFF acts
only on picks and a closing burst is not picked. The whole burst and its closing word are in one line,
so a second reset either finds the channel still open or already closed, never half closed, and the
output closes what is still open after the second reset ends. Once no channel is open, the output
sends lines again as soon as the read side runs, and the first burst that follows the reset can only
come after the last closing burst.

The core side keeps a mid-packet flag for each channel, which follows the charges. It is set when a
burst of the channel that does not end its packet is charged, and cleared when a burst that ends its
packet is charged, which for a burst of one or two cells is the cycle after its pick. A core reset
clears it. A burst is picked with SOP when the flag is clear. While the TX reset of the link is
asserted in core_clk, and until every burst picked before it has been handed to the builder, every
channel whose flag is set is marked, and the burst that later ends its packet carries an error end of
packet. The rest of such a packet therefore goes out after the reset with SOP 0 on a channel that the
closing bursts have closed, or that the receiver never opened because its earlier bursts were
discarded. The output sets SOP in any burst control word that would continue a packet on a channel
whose bit is clear, and corrects its CRC24, so that the rest goes out as a packet of its own that
begins with SOP and ends with an error end of packet.

The receiver therefore sees every packet that a TX reset breaks end with an error end of packet, and
never sees a burst with SOP 0 on a channel with no open packet. Take packet P of channel c, sent as B1
(256 bytes, SOP) and B2 (44 bytes, end).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - At the TX reset
     - On the link after it
   * - B1 on the wire, B2 picked and discarded
     - a closing burst on c. P ends with its error end.
   * - B1 on the wire, B2 not picked yet
     - a closing burst on c, and later B2 with SOP set by the output and an error end
   * - B1 picked and discarded, or in the FIFO and lost, B2 not picked yet
     - no closing burst on c, and later B2 with SOP set by the output and an error end
   * - B1 and B2 both on the wire
     - nothing for P, which ended whole
   * - B1 in the FIFO and lost, B2 picked and discarded
     - nothing for P, which the receiver never saw

A broken packet can thus reach the receiver as two errored pieces, B1 with the closing burst and then
its rest. Both end with an error end of packet, so the receiver drops both. We do not hold back the
closing burst of a channel whose packet still has bursts to come, because the link side cannot see the
core's flags without a further crossing, and the rest may be held up by XOFF for any time. No register
counts the closing bursts or the bursts whose SOP was set.

If the link clock is stopped through a core reset, the bridges hold the reset for the link side,
which enters it on the clock's second edge. The line registered at the first edge still comes from
the old state, so a burst that was on the wire when the clock stopped may go on for a line, and for a
clock that has not run since power-up that line is undefined. From the second edge the link sends
idle lines. The core reset has cleared the record of open packets, so no closing burst follows (the
known limit below), and the read side never sends a line from before the reset again. The TX side
runs again, and the partition picks for the link again, within about 7 link cycles and 7 core cycles
of the clock's first edge. The answer rises at the 5th edge after a core reset alone and at the 7th
when a TX reset was held through the stop, as at power-up, and the write side runs 3 to 4 core cycles
later. While the clock stays stopped, or has not run since power-up, the TX side reports that it is
not running and the partition picks nothing for that link.

The XOFF crossing uses the same scheme for the receive side (eqm_xoff_sync). After its own
reset the core holds the receive side closed through a level that no receive reset clears, and takes
no request until it has seen that side closed and open again. The core side's reset also reaches the
receive side through a bridge and a register after it, so that side is closed from the clock's first
edge after any core or receive reset, even one met with the clock stopped, and clears its request
toggle, pending calendar and acknowledge copy there. A core reset with ilk_rx_clk stopped, or a
receive clock that has not run since power-up, therefore keeps every channel XOFF until a calendar
sent after the clock starts has crossed.

A burst that is on the wire when its TX FIFO is cleared stops without its closing control word. The
next word is an idle control word whose CRC24 does not cover the cut burst's data, so the receiver
sees a CRC24 error on that burst. After a TX reset the closing burst then ends the packet. A core
reset with the link clock running clears the record of open packets along with the rest of the core,
and no error end of packet can follow, because the core no longer knows the packet. The receiver then
sees the channel's next burst with SOP after one without EOP, which it must treat as an error. We list
this as a known limit of the core reset, and it applies as well to a TX reset that overlaps a core
reset. The change that closes packets after a TX reset does not cover it, because the record must
start cleared at power-up, when the core reset is the only reset that the block is sure to see. The
limit also holds when the link clock is stopped through the whole core reset. The bridge clears the
record when the clock starts, since a record kept through such a reset cannot be told from the
random record of a clock that has not run since power-up.

Minimum lengths
---------------

A reset must stay low until every register that it clears is in reset at once, so that no part leaves
reset before another has entered it. That takes the synchronizer's two cycles of assertion, the
registered copies that carry the reset on, and one cycle of each other domain that holds its ports
for this reset. We count none of the synchronizer's cycles of release, which only add margin,
and we round every domain up to eight cycles of its own clock, so that one rule serves them all.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Reset
     - Made of
     - Minimum low time
   * - core_rst_n
     - 2 core cycles for the synchronizer and 2 for the registered copies into the partitions. Each
       link domain sees the partition's core reset through a reset bridge, which clears without a
       clock edge, so no link clock sets a length. The AXI side needs one cfg_clk cycle. Rounded up.
     - 8 core_clk cycles (8.9 ns)
   * - cfg_rst_n
     - 2 cfg cycles for the synchronizer and 1 core cycle for the core ends of the toggle pairs,
       rounded up
     - 8 cfg_clk cycles (17.8 ns)
   * - dn_rst_n
     - 2 dn cycles for the synchronizer, rounded up
     - 8 dn_clk cycles (8.0 ns)
   * - ilk_tx_rst_nN, ilk_rx_rst_nN
     - 2 link cycles for the link-side synchronizer, and 2 core cycles for the core-side one with the
       partition's register after it, rounded up. The core count holds while the link clock is stopped.
     - 8 cycles of the link clock and never less than 8 core_clk cycles, whichever is longer (20.8 ns
       with the link clock running)

The testbench's run with all resets at their minimum applies exactly these lengths.

After core_rst_n rises, the ingress writes all 128 words of the tail and length memories to "no tail,
no open packet", with cell_ready low, because the macros keep their contents through reset and start
unknown. That takes 128 cycles after the top's reset register releases, which is the fourth or fifth
edge after core_rst_n rises, so cell_ready rises at most 140 core cycles after core_rst_n rises. The
core reset run of the testbench sees it rise 134 core cycles after the release. A core reset during the initialization restarts
it.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - In reset
   * - cell bus
     - cell_ready is low from the fourth rising core_clk edge after core_rst_n falls until the
       initialization is done. Cells transferred before it falls are lost with the rest of the stored traffic.
   * - AXI4-Lite
     - awready, wready and arready are low while the cfg or the core reset is asserted. bvalid and rvalid
       are low during a cfg reset.
   * - link TX
     - idle control words while the link's TX side is in reset (its own reset or the core reset)
   * - XOFF
     - xoff_valid is ignored while the link's receive side is in reset (its own reset or the core reset)
   * - pass-through
     - dn_out is 0 during the dn reset

Protocol models
===============

The queue protocol and the ingress pipeline are model-checked in two small Murphi models. ``make model``
runs both outside CI, together with eleven variants that each break one rule below and
must each fail, and the TX side model described further on. The figures here come from the ``make model`` run of the models as committed in
0ead558, which took 4 min 8 s in all.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Run
     - Result
     - States
     - Time
   * - queue protocol
     - no error, covers hit
     - 341,296
     - 21 s
   * - queue protocol, reset off, draining
     - no error
     - 341,296
     - 22 s
   * - ingress pipeline
     - no error, covers hit
     - 565,721
     - 59 s
   * - ingress pipeline, free count one cycle older, reserve 4
     - no error
     - 670,454
     - 67 s

The queue protocol model works message by message. Ingress, free pool, bank arbiter and one partition
each fire their own rules, so every message can be delayed against every other. It has two queues of
one partition, six cells, packets of one and two cells, the cut, framing errors, stray cells and core
reset, and a walker two addresses deep. Every message is checked against reference state, and one that
the state does not expect stops the run: a free of a free cell, of an unread cell, of a tail or of a
cell with a link write still due, a link write to a free cell or to another queue's cell, a link read
of a free or unwritten entry or one that names the wrong successor, a data read out of order, a commit
without cells, and a cell that must be stored while none is free. Once drained, the free cells must
number six less one per queue used since reset. The run with reset off shows that a drained state can
be reached from every state.

The ingress pipeline model steps one core cycle per rule, with both queues of one tail and length word,
the two-port memory (a read in the cycle of a write to its word returns the old word), the bypass, the
free count, the link write register and the commit register. The partition is reduced to a consumer
that frees each queue's cells in order and never its last committed one. At admission the cell's half
of the word must equal what the same cells would give in order, and a field never written since
power-up stops the run.

The TX side after its resets is checked in a third model (model/tx_reset.m), burst by burst on one
link, from commit c9bf3b1. Two channels with two packets each, of up to two bursts, are picked with
SOP from the mid-packet flag, and the core marks flagged channels while a TX reset is asserted and
until its drain ends. Bursts go from a queue of two picked bursts into a FIFO of two bursts and onto
the wire, where the link output keeps its record of open channels, closes every open channel before
any burst from the FIFO, and sets SOP on a continuation whose bit is clear. The receiver is each
channel's open or closed state with the packet that it holds. TX resets, core resets with the link
clock running or stopped, XOFF and the link clock change at any time, the core and link sides see a
TX reset in either order, and the link may send two more bursts from its old state before a reset
reaches it. The receiver must never see a continuation on a closed channel, and never a start of
packet on an open channel unless a core reset has cleared the record while the channel was open (the
known limit). Every packet that it takes without error must have been
sent whole and in order. Once the link is past a reset and its closings, no channel that was open at
the reset may still be open, and a packet begun before a TX reset may be open only while a burst of it
is still to go out. The model leaves out cells, bytes, CRC24 values, deficits, the calendar handshake
and the channel map, lets the closings go in any order, and clears the record in the step in which the
link side enters a core reset, with the link clock running through the reset or stopped.

Nine variants each break one rule and must fail: the record kept at the FIFO writes, no SOP set on a
continuation, no closing bursts, FIFO bursts before the closings end, the record cleared by a TX reset,
marking only while the reset is asserted, closings that skip channels in XOFF, and the known limit
left unexcused, with core resets at any time and with core resets only while the link clock is
stopped. Each fails within a second. Which counterexample a failing variant finds depends on the
race between the checker's four threads, so its message can change from run to run. The passing
runs of ``make model`` at efdea14 (29 runs in 839 s at 4 threads, beside other jobs):

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Run
     - Result
     - States
     - Time
   * - TX reset, with the liveness check
     - no error, covers hit
     - 4,167,876
     - 96 s
   * - TX reset, three bursts a packet, no liveness check
     - no error, covers hit
     - 47,760,840
     - 166 s
   * - TX reset, three channels of one packet
     - no error, covers hit
     - 1,774,028
     - 49 s
   * - TX reset, core resets only with the link clock stopped
     - no error, covers hit
     - 4,167,876
     - 46 s

The last run reaches the same states as the first, since a core reset now clears the record whether
the link clock runs through it or not. Its twin without the known-limit allowance must fail, and does,
so the known limit now comes from a core reset with the link clock stopped as well. The covers include
both cases of review case R3-3, a packet whose first burst is on the wire and whose second is not yet
picked, closings due on every channel at once, a closing due on a channel in XOFF, a second TX reset
during the closings, a TX reset overlapping a core reset, and a core reset with the link clock
stopped whose record clear waits for the clock.

The models run with these rules. Those that the ports can see are part of the sections above. The
stages are those of the model, and the RTL differs from them as given after the list.

* Stages of a cell taken from the pins in cycle t: input register and read of its word in t+1,
  admission and allocation in t+2, data write and write-back of its half in t+3, link write from its
  register in t+4, commit message in the ``enq_`` register in t+5.
* Admission takes its queue's half newest first: from this cycle's write-back, then from a register
  of the previous cycle's write-back, then from the memory. The bypass matches on the queue and
  forwards only that queue's half, never the whole word.
* Every cell that reaches the write stage writes its half back, dropped cells included, so the bypass
  needs no enable but the stage's valid bit.
* The commit is sent only after the link write of the packet's end cell.
* The reads, the retained tail and its free-only request follow the rules given under Queue protocol.
* The reserve follows the rule given under Admission and the cut rule.
* After core reset both memories are written before any cell reads them, and cell_ready rises in the
  cycle after the last initialization write.

The ingress RTL (eqm_ingress) arranges the stages of a cell taken from the pins in cycle t like this.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Ingress step
   * - t+1
     - input register, read of the queue's length word
   * - t+2
     - admission and the new length word
   * - t+3
     - length write-back of the queue's half, tail word read, allocation and data write
   * - t+4
     - tail write-back of the queue's half, link write of the old tail
   * - t+5
     - commit message in the ``enq_`` register

The allocation thus sits in the data write cycle, a cycle later than in the model. Each memory's bypass
takes the stage that writes it, then a register of the previous cycle's write-back, then the memory,
matching the whole queue number. Every valid cell writes its length half, dropped cells included, and
only stored cells write the tail half. The pipeline model has not been run on this arrangement, so the
depth of the tail bypass and the commit timing of the RTL rest on the testbench runs, not on a proof.

Both models leave out banks and bank slots, byte counts, full flags, drop counters and invalid
channels. The rule that a bank sees at most one free and one allocation of another bit per cycle is
therefore not checked by them and needs its own RTL assertion. The protocol model has one partition, no
burst builder or TX side, and treats a link entry as unwritten from its cell's allocation to its link
write. A version that kept stale entries ran past five minutes and was cut down, so a design that
works on a stale entry whose contents happen to be right is reported as an error. The pipeline model
has one memory word and no liveness run, since that run went past five minutes. Draining is therefore
shown only in the protocol model.

Each rule broken gives a counterexample, and each has become a directed testbench case, most of them
in the protocol run. The ports show no link read, free or bank, so every case is judged by what they
do show. The scoreboard checks every cell's data and chain, the end of every run checks the pool count
and the counters, and the free pool's assertions fail on a free of a free cell and an allocation of a
cell that is not free. The testbench does not reach inside the design, so the two assertions on link
reads that the cases call for stand in the top's RTL, where every simulation of the RTL evaluates
them: a_link_read_not_free in eqm_top fails when a link read names a cell that is free in the pool's
map, or whose free is in the pool's register or granted in the same cycle, and
a_read_after_link_write in the link arbiter fails when a link read names the cell of the link write
that the ingress presents in the same cycle. The first does not see a read of a cell that was freed
and then allocated again. Each is seen to fail on a faulty copy of the RTL (make bench-selftest).

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Rule broken in the variant
     - Directed case
     - Testbench case
   * - an end cell read before its own link entry, so the walker reads the entry of a freed cell
     - back-to-back one-cell packets on one channel with link reads losing arbitration, asserting that
       no link read names a cell freed since it was committed
     - protocol: 48 one-cell packets stored on link 0 channel 5 in XOFF, then 48 more back to back
       after its release, while links 1 to 3 walk and read 16 channels each; a_link_read_not_free in
       every run
   * - a free-only request overtaking the data read of its own cell, from a bank held busy
     - a one-cell packet then a two-cell packet on one channel, with the first cell's bank held by other
       partitions' reads, checked by the scoreboard and the pool count
     - protocol: the two packets on link 0 channel 6 at gaps of 0 to 16 cycles, three times, under the
       same load. The ports do not show the cell's bank, so the bank is held by volume only.
   * - no retained tail, so the last committed cell is freed with a link write still due
     - a channel drained to its last cell, then a new packet on that queue in the cycle of the last read
     - protocol: a two-cell packet drains link 0 channel 7, and a packet of the same queue follows at
       each gap of 0 to 31 cycles, under the same load
   * - a commit sent before its end cell's link write
     - a two-cell packet into an empty channel with the earliest possible pick, asserting at the top that
       no link read names a cell whose link write is still in its register
     - protocol: two-cell packets into empty channels of an idle block, one at a time on three
       channels of each link, and then eight in consecutive cycles. An entry read before its write
       shows in the second cell's data, and a read that meets the write fails
       a_read_after_link_write in every run.
   * - no memory initialization after core reset
     - core reset with every queue's tail valid, then one cell to each queue from the first cycle of
       cell_ready, and gate-level runs from random memory contents
     - core_reset: a one-cell packet and an open packet on each of the 256 queues, a core reset, then
       a one-cell and a two-cell packet to each queue from the first cycle of cell_ready. No gate-level
       run yet.
   * - a reserve of only the number of queues, or a free count older than the reserve allows
     - interleaved long packets on many queues until the pool is at the reserve, then continuation cells
       on every open queue in consecutive cycles, with RESERVE programmed below 264
     - protocol: RESERVE at 100 and all 160 valid queues opened in XOFF. 128 of them are fed a cell
       each in turn until every one has taken its cut cell, and then the other 32 take their end cells.
       FREE_COUNT must end below 264 by at most one cell per open packet and 8 more, and CUT_COUNT must
       count the 128 cut packets.
   * - a bypass from the write stage only, or of the whole word
     - cells of one queue at gaps of 0, 1 and 2 cycles, and queues 2k, 2k+1, 2k at gaps of 1 and 0
       cycles with packets of two and three cells
     - protocol: cells of queue 74 at gaps of 0, 1 and 2 cycles, then packets of queues 74, 75 and 74
       in all four gap patterns and all four pairs of sizes, and the same on queues 212 and 213

The single retained tail per channel has a cost, found by reasoning and not measured. A channel of
one-cell packets whose queue stays one packet deep waits about three cycles after each read for the
previous retained tail's data to return. A 32-byte burst takes about 2.9 core cycles on the link, so
such a channel can fall below the link rate while its queue is shallow. Once the input outpaces it the
queue deepens, its reads free their cells directly and the wait goes away. The sustained workload with
256-byte packets is not affected.

Clocks, scan and power
======================

core_clk insertion is at most 600 ps to partition flops and SRAM clock pins, with at most 100 ps of
skew across levels and 80 ps within one. The other clocks have at most 350 ps of insertion and 80 ps of
skew. The top's core tree feeds the 18 SRAM clock pins, its own flops and the four partition clock
pins, and is balanced against the partitions' own insertion, which their timing views give. Clock
gates (ICGx1 through eqm_clock_gate) are placed on the per-channel register groups, the FIFO lines and
the configuration registers, with scan_en on the test enable.

Every flop but the reset synchronizers' DFFASRHQNx1 is a scan flop. Each level has its own chains of
at most about 1,000 flops, grouped by clock domain, with a lockup latch where a chain changes domain.
No chain ends on a synchronizer's first stage. Chains are stitched in the layout, and the RTL leaves
the scan ports open (a partition's scan_out and the top's own scan_out[7:0] are tied to 0 there).
The layout stitches each level twice. After the first global placement the chains follow a
serpentine over the flops' places, which the placement checks read. After the clock tree each chain
keeps its flops, its first and last flop and its lockup latch, and the flops between them are
stitched again with those under one clock leaf in a row, nearest first. A hop between two leaves
sees the derate on both leaves' own branches, which costs about 20 ps of hold at FF, while a hop
under one leaf does not. The final chain report is the second one.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Chains
     - Contents
   * - partition
     - 0 to 14
     - core_clk flops
   * - partition
     - 15
     - the ilk_tx_clk flops, one DLLx1 lockup latch, then the ilk_rx_clk flops
   * - top
     - 0 to 4
     - core_clk flops
   * - top
     - 5
     - cfg_clk flops
   * - top
     - 6 and 7
     - dn_clk flops

A chain ends on scan_out from a flop's QN, since every SDFH stage inverts. The first placement of the
64-channel partition (RTL at commit d9645c6) swapped 15,064 flops to SDFH, and its 15 core chains held
972 flops or fewer, with the 433 link-clock flops and the latch in chain 15. The top routes the
partitions' 64 chains to its scan ports.

The static IR drop of 3% per rail is shared out between the levels, since their drops add. A partition
may drop 1% and the top 2%, which at the typical 0.7 V supply is 7 mV and 14 mV. The partitions' grid
ends on M6 with supply pins there. The top's grid runs to M9, joins the partitions from M7 and the
macros' M4 supply stripes from M5. Each macro instance is charged 4 mW (256x256), 1 mW (256x32) or
1.5 mW (128x64) on top of its own Liberty power, 43 mW for the 18 macros. The kit's Liberty already
charges about 2.4 mW per macro clock pin at 900 MHz, so the drop is overstated, which is on the safe
side.

Floorplan
=========

Partition outline
-----------------

The plan sized the partition from its flops. About 8,400 flops (4,224 in the TX FIFO, about 3,900 of
channel state, the rest in walkers, builder and crossings) as SDFHx1 cells of 1.35 x 0.27 um take about
3,060 um2, and the other 16,600 or so of the estimated 25,000 cells add about 1,660 um2 at 0.1 um2
each. At 58% utilization that is 8,140 um2, a square of 90 x 90 um.

The first synthesis of both levels (the RTL at commit d9645c6, at 64 channels) gives far more. The
partition has 73,835 cells and 15,072 flops, 2.9 times the cells and 1.8 times the flops planned. The
TX path holds 5,704 flops, and each of the 64 channels has 113 flops against the 61 planned. Its cell
area is 10,537 um2, and 11,635 um2 once the flops are swapped for scan flops. At 58% that needs about
143.8 x 143.9 um, and four such partitions with 10 um between them need 606 um of die height against
the planned 410 um. The same run gives the top 32,373 cells, of which 18 are memories and 4 are the
partitions, with 5,656 flops and 4,195 um2 of standard cells.

The channel count moves the partition's size most, and the requirements accept 40 to 64 channels. The
same synthesis at 40 channels (the RTL at commit fa5b3df) gives 55,168 cells, 12,423 of them registers,
and 8,112 um2. That is still more than twice the estimate of 25,000 cells, and 40 is the accepted
count nearest to it, so CHANNELS is 40. The TX FIFO was deepened to 20 lines after that run (see TX
FIFO), which adds 1,056 flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition synthesis
     - Cells
     - Registers
     - Area
   * - 64 channels, RTL at commit d9645c6
     - 73,835
     - 15,072
     - 10,537 um2
   * - 40 channels, RTL at commit fa5b3df
     - 55,168
     - 12,423
     - 8,112 um2
   * - plan
     - 25,000
     - about 8,400
     -

The synthesis of the RTL at commit 249d035 (40 channels, 20 lines) gives 8,744.6 um2 of cells with
13,867 flops. Swapped to scan flops (0.0729 um2 more each) and with the lockup latch, that is
9,755.7 um2, and at 58% of the core the partition's outline is 131.922 x 131.760 um (a core of 480 rows
of 2,403 sites inside a 1.08 um margin). The outline is set again after placement.

The 58% utilization is taken on this area, the synthesized standard cells with every flop counted as
its scan flop, before tap and end cells, port buffers and repair. Those come on top, so the placed
design is fuller (60% in the placement below).

The first placement at that size (RTL at commit 249d035, SS, ideal clocks, no repair) misses setup in
the functional mode by 15.9 ps (TNS -21.5 ps) on four bits of one channel's committed count, whose path
holds three full-adder stages. The link request outputs meet with 30.3 ps to spare (384 ps of partition
logic against 414 ps). In the shift mode the four removal checks of the raw TX reset miss hold by
28.0 ps, which the repair after the clock tree is to fix.

Top
---

The top is laid out in four rows, one per link. Row k holds data banks 2k and 2k+1, link banks 2k and
2k+1 and partition k. A data bank is 33.25 x 84 um, and the two link banks of a row (8.36 x 42 um each)
stack to the same 84 um. The die follows from the partition's outline, which the floorplan step reads
from the partition's abstract. The row pitch is the partition's height plus a 10 um gap to the next
partition, which is within the 12 um allowed, and the die height is four row pitches rounded up to
2.16 um (eight placement rows and the M4 tracks). The die width is the sum of the columns below, rounded
up to 0.432 um (the sites and the M1 to M5 tracks), so that the macros stand on both grids.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Column, from west to east
     - Width
     - Contents
   * - west strip
     - 30 um
     - cell bus and AXI pins, ingress, tail and length memories, free maps, registers
   * - west data column
     - 33.25 um
     - data banks 0, 2, 4, 6, mirrored (MY)
   * - bank channel
     - 30 um
     - write data, bank addresses, read selection
   * - east data column
     - 33.25 um
     - data banks 1, 3, 5, 7 (R0)
   * - spine
     - 30 um
     - pass-through stages, read buses going east
   * - link bank column
     - 8.36 um
     - link banks, mirrored to face their partition
   * - core interface channel
     - 20 um
     - the partitions' west pins
   * - partitions
     - the partition's width
     - u_port0 to u_port3, flush with the core's east edge
   * - core margin
     - 1.08 um
     - between the core and the die edge

With the earlier 128.628 x 128.520 um outline, the top's floorplan step gives a row pitch of 138.520 um
and a die of 314.928 x 555.120 um. The same rule gives 317.952 x 568.080 um (row pitch 141.760 um) for
the current 131.922 x 131.760 um outline, which no run has made yet. Both replace the plan's 290 x
410 um and are set again after placement of the partition. The data and link banks are centred in their row, and the pass-through stages stand at 40%
and 60% of the die height from the north edge.

.. code-block:: text

                   north: dn_in, dn_clk (over the spine)
     +-------+---------+-------+---------+-------+----+------------+
     | west  | data 0  | bank  | data 1  | spine | L0 | u_port0    |  row 0
     | cell  | (MY)    | chan- | (R0)    | dn    | L1 |            |
     | bus,  +---------+ nel   +---------+ stage +----+------------+
     | AXI,  | data 2  |       | data 3  | 1 and | L2 | u_port1    |  row 1
     | tail, |         |       |         | 2     | L3 |            |
     | len,  |  ...    |       |  ...    |       | .. |  ...       |  rows 2, 3
     | free  |         |       |         |       |    |            |
     +-------+---------+-------+---------+-------+----+------------+
                   south: dn_out (same x as dn_in)

The kit's macros have all their pins on the left edge. The west data column is mirrored so that both
columns face the bank channel. The tail and length memories face the ingress logic in the west strip.
The partitions line the east edge. Their west edge carries the core interface and their east edge the
link pins, in line with the top's ``ilk<n>_`` pins.

The top routes M1 to M7 and the partitions M1 to M6. Macros block M1 to M4 over their whole area. Each
partition's read tree is finished west of the east data column, with its vertical runs on M5 and M7
over the channel and the banks, and then one 256-bit bus per row runs east on M6 over the east data
column and the link banks. A row carrying all four partitions' 1,024 read bits east on M6 would need
150% of its about 820 usable tracks. The pass-through runs north to south on M5 and M7 in the spine,
with its first stage at about 40% of the die height and its second at about 60%, LVT flops in the
second stage, and its clock trunk and output leg on M7. Over the partitions only M7 is left to the top.
Note that the 30 um spine holds 468 M7 tracks, fewer than the 544 bits and the clock, so not every
bit of the output leg can run on M7 there. Whether the output leg keeps its margin is to be shown on the routed top.

The plan expected about 21,000 cells at the top, of which the free maps and their search, the read
selects and the pass-through make about 14,700. Its standard cells take only a few percent of the die,
which is set by the rows of macros and partitions and by the routing channels.

Partition port budgets
======================

The partition's port delays follow from the top's paths. On the core side, they count from the mean
clock arrival at the partition's registers, because the top's core tree is balanced against the
partition's own insertion, so a top register and a partition register see the same edge. The link
ports count from the partition's clock pins instead. The top has no registers on the link clocks and
times its link ports from its own clock ports, so the partition's own tree delay falls inside its
timing arcs and the partition budgets for it itself.

.. list-table::
   :header-rows: 1
   :widths: 36 14 13 13 24

   * - Partition ports
     - Kind
     - Top share
     - Partition share
     - Why
   * - ``enq_*``, reg_valid, reg_write, reg_addr, reg_wdata, rd_ready, fr_ready
     - registered at both ends
     - 60% (667 ps)
     - 414 ps
     - the top's side can cross most of the die's width and half its height
   * - enq_full, rd_valid, rd_addr, rd_free, fr_valid, fr_addr, reg_rvalid, reg_rdata
     - registered at both ends
     - 60% (667 ps)
     - 414 ps
     - the same, the other way
   * - core_rst_n
     - registered at the top
     - 40% (444 ps)
     - 637 ps
     - the partition's entry register fans the reset out
   * - rd_rvalid, rd_rdata
     - into the input register
     - 80% (889 ps)
     - 192 ps
     - the top holds the bank read (218 ps plus 10%), the row select, the AND-OR tree and the row bus
   * - lk_rvalid, lk_rnext, lk_rend, lk_rbytes, lk_rerror
     - into the link return register
     - 50% (556 ps)
     - 525 ps
     - link bank read, the 8:1 select and the wire from any of the eight link banks, up to about
       383 um from link bank 7 to partition 0. This budget is still to be confirmed by placed timing.
   * - lk_valid, lk_addr
     - combinational out
     - 60% (667 ps)
     - 414 ps
     - the link arbiter and the link bank's address setup (50 ps plus 10%) follow at the top, and the
       partition's side is about 11 gates deep from the link return register

The partition's share is what is left of the period after the top's share and the 30 ps of setup
uncertainty. The minimum delays were first set to 0, on the view that a top register's
clock-to-output alone covers the 10 ps of hold uncertainty and that the partition pads its own short
paths. Flat timing showed both sides of that to be wrong by some picoseconds. The top's registers
can see the edge before a partition's mean, and in run top-24 enq_channel[2] reached u_port1 10.1 ps
and core_rst_n 6.9 ps before it at FF (0.3 ps in release 1.1). The registered core inputs and the
core reset are therefore held from 25 ps before the mean. The returned data go the other way.
rd_rdata and rd_rvalid come from a memory's read through the top's read tree, and flat timing of
release 1.1 put their earliest arrival at FF 109 ps and 51 ps after the partition's mean register
clock. With a minimum of 0 the partition padded about 150 of its returned-data registers against
their setup, so their minimum delays are 50 ps and 25 ps, about half of what was measured. The link
return ports keep a minimum of 0, with at least 23 ps to spare in the same runs. Flat timing holds
every partition input's earliest arrival to its minimum delay (make check-flat, item input_budget).

On the link side the top's wire from its port to the partition pin and its clock wire to the
partition's clock pin are each taken as at most 60 ps, since the partition abuts the die edge.

.. list-table::
   :header-rows: 1
   :widths: 32 18 18 32

   * - Partition ports
     - Top budget
     - Partition delay
     - Derivation
   * - tx_data, tx_hdr, setup
     - 1,040 ps output
     - 1,160 ps output
     - 60 ps of clock wire delay the launch, and 60 ps of data wire follow
   * - tx_data, tx_hdr, hold
     - -40 ps output
     - -40 ps output
     - the top's wires only add delay
   * - xoff_calendar, xoff_valid, setup
     - 1,040 ps input
     - 1,100 ps input
     - 60 ps of data wire, with no credit for the clock wire
   * - xoff_calendar, xoff_valid, hold
     - 80 ps input
     - 20 ps input
     - 60 ps of clock wire delay the capture

The partition therefore holds the XOFF inputs against its own clock insertion, up to 350 ps, and
hold buffers on these 65 inputs are expected.

In the shift mode every port gets the tester's 2.0 ns plus 0.5 ns for the top's wires (2,500 ps, with
a minimum of 0), and the link-side ports 2,560 ps with a minimum of -60 ps. Each scan port is timed on
its chain's clock, and chain 15 enters on ilk_tx_clk and leaves on ilk_rx_clk. The raw link resets are
asynchronous and bounded by one core period to the synchronizers.

Hold repair
===========

A hold cell is a buffer that a timing repair inserted for hold, which names it after hold, or any of
the kit's delay cells. ``make hold-classes`` follows each one to the hold checks that it serves and
puts it in the class of the endpoint and startpoint that need it most. In release 1.1 the partition
held 8,989 hold buffers (733.9 um2, 6.56% of its cell area) and the top 1,159 hold buffers and 1,743
delay cells (199.6 um2, 3.14%). Release 1.2 aims at half of that area in the partition, at most
367 um2, and at no more than release 1.1's at the top, with no margin given away. The tables give
each class of release 1.1 (run record "Hold cells of release 1.1 by the check that they serve")
with its cause, the fix, and its count in the build that ``make signoff`` made of commit 40b1277
(run record "Hold cell recovery") and in release 1.2 (commit 2b0947b, run record "Hold cells of
release 1.2 by the check that they serve"). Release 1.2's partition has the layout of the 40b1277
build, and its classes are the same.

.. list-table:: Partition
   :header-rows: 1
   :widths: 22 34 24 10 10

   * - Class
     - Cause
     - Fix
     - Release 1.1
     - 40b1277 and release 1.2
   * - scan hops
     - chains cut from a serpentine over the placement join flops under different clock gates and
       leaves, and each such hop sees the derate on both leaves' own branches (about 20 ps at FF)
     - chains stitched again after the clock tree, flops of one leaf in a row (Clocks, scan and
       power)
     - 8,140 (663.0 um2)
     - 1,250 (101.8 um2)
   * - returned-data registers
     - a hold budget of 0 on rd_rdata and rd_rvalid, which arrive at least 109 ps and 51 ps after
       the partition's mean clock
     - minimum delays of 50 ps and 25 ps (Partition port budgets)
     - 590 (48.4 um2)
     - 0
   * - other core input registers
     - hold budgets of 0 on the core inputs and link returns; flat timing showed 0 to be short by up
       to 10.1 ps on the registered core inputs
     - minimum delay of -25 ps on the registered core inputs and core reset, which costs cells
     - 132 (11.8 um2)
     - 220 (20.5 um2)
   * - XOFF input registers
     - the XOFF inputs are held against the partition's own clock insertion (Partition port budgets)
     - none, by derivation
     - 97 (8.4 um2)
     - 118 (10.2 um2)
   * - scan_in ports and register to register
     - scan_in budget of 0, and the clock tree stage's 15 ps margin on estimated wires, after which
       all 18 register-to-register cells proved unneeded at sign-off
     - none; the cells are few
     - 30 (2.3 um2)
     - 11 (1.0 um2)
   * - all
     -
     -
     - 8,989 (733.9 um2)
     - 1,599 (133.4 um2)

.. list-table:: Top
   :header-rows: 1
   :widths: 20 30 20 10 10 10

   * - Class
     - Cause
     - Fix
     - Release 1.1
     - 40b1277
     - Release 1.2
   * - scan hops
     - as in the partition; in release 1.2 also the routed ECO's functional hold margin of 18 ps,
       which reaches the SI pins because the layout flow leaves scan_en open
     - as in the partition
     - 1,331 (86.6 um2)
     - 242 (15.7 um2)
     - 1,485 (88.2 um2)
   * - cfg_clk to core_clk
     - cfg_clk's tree is about 159 ps shorter than core_clk's at FF at the registers between them
     - none: balancing would take cfg_clk's insertion past the 350 ps that other clocks may have
     - 491 (41.2 um2)
     - 409 (37.1 um2)
     - 419 (37.6 um2)
   * - cell bus and AXI4-Lite input registers
     - the specification's minimum input delays of these ports
     - none
     - 436 (30.4 um2)
     - 359 (23.7 um2)
     - 360 (23.8 um2)
   * - partitions' XOFF pins
     - the shift mode's minimum of -60 ps on the link ports
     - none
     - 263 (15.6 um2)
     - 264 (15.4 um2)
     - 264 (15.5 um2)
   * - memory inputs
     - memory clocks aimed at the registers' mean at SS, against typical-only hold times; the
       sign-off reads the long memory clock wires slower than the router (vias)
     - the functional hold margin of 18 ps in release 1.2
     - 249 (17.8 um2)
     - 317 (22.1 um2)
     - 348 (23.8 um2)
   * - register to register and ports
     - the repair's hold margin; 98 of the 126 cells proved unneeded at sign-off in release 1.1
     - none
     - 132 (7.9 um2)
     - 128 (7.8 um2)
     - 180 (11.3 um2)
   * - all
     -
     -
     - 2,902 (199.6 um2)
     - 1,719 (121.8 um2)
     - 3,056 (200.0 um2)

Release 1.2's top has 0.4 um2 more hold cell area than release 1.1's: the functional hold margin of
18 ps, set for the memory inputs, took its hold at FF from +9.9 ps (40b1277) to +12.7 ps, and also
padded the scan hops, whose cells went from 242 to 1,485. Since release 1.2 the routed ECO repairs
hold to 15 ps in both modes and gives only the memories' clock pins 3 ps more hold uncertainty. Run
top-29 (commit bdc7857, the sign-off's slack and electrical checks only) then read the same setup
and hold as release 1.2 (+83.7 ps at SS, +12.7 ps at FF) with 126.7 um2 of hold cells; no release
has been cut from it.

The top's routed ECO runs in the flow's fill stage, which reads the libraries without the barred
cells, so its repair uses the kit's HB delay cells that no other stage may. Barring them there (run
top-23) raised the top's hold area to 203.2 um2 and cost setup, so the delay cells stay.

Power
=====

Power is the figure of the sign-off's power check: the workload run (9,948 ns) on each level's final
netlist with its extracted parasitics, in the functional mode at TT. The activity comes from a run
without cell delays, so glitch power is left out. ``make power-classes`` groups the check's own
instance table by class. The clock tree is every cell that drives a clock net between a clock port
or clock gate and the clock pins, traced in the layout, and hold cells are counted as under Hold
repair. At the top the check adds each memory's stated power (Clocks, scan and power) to its Liberty
power, and charges each partition with its own run's total.

The release 1.1 figures are those of ``signoff run --release`` on its build (commit 13378b0). The
release 1.2 figures are those of ``make signoff``'s sign-off on the release build (commit 2b0947b),
whose partition has the layout of the build of commit 40b1277.

.. list-table:: Partition, one copy (mW)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class
     - Instances, 1.1
     - Release 1.1
     - Instances, 1.2
     - Release 1.2
   * - clock tree
     - 616
     - 2.079
     - 616
     - 2.082
   * - flops and latches
     - 13,960
     - 5.141
     - 13,960
     - 5.144
   * - clock gates
     - 100
     - 0.033
     - 100
     - 0.033
   * - hold buffers
     - 8,989
     - 0.164
     - 1,599
     - 0.025
   * - other logic
     - 51,193
     - 1.849
     - 51,309
     - 1.819
   * - total (leakage)
     -
     - 9.266 (0.112)
     -
     - 9.103 (0.096)

The clock network takes most of the partition: the flops' internal power and the clock tree make up
78% of it. The hold buffers took 1.8% in release 1.1, and removing 7,390 of them saved 0.163 mW a
copy, 0.65 mW in the four, together with 614 um2 of cell area a copy.

.. list-table:: Top (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.1
     - 40b1277
     - Release 1.2
   * - clock tree
     - 3.690
     - 3.906
     - 3.884
   * - flops and latches
     - 8.539
     - 8.358
     - 8.311
   * - clock gates
     - 0.002
     - 0.002
     - 0.002
   * - hold buffers and delay cells
     - 0.446 (2,902 cells)
     - 0.469 (1,719 cells)
     - 0.549 (3,056 cells)
   * - other logic
     - 17.285
     - 17.721
     - 17.134
   * - memories, Liberty power
     - 53.234
     - 53.347
     - 53.272
   * - memories, stated power
     - 43.000
     - 43.000
     - 43.000
   * - four partitions, their own runs
     - 37.065
     - 36.412
     - 36.412
   * - total
     - 163.261
     - 163.215
     - 162.563

The 40b1277 column is the whole sign-off of ``make signoff`` at that commit, whose top failed the
clocks check. The memories and the partitions take 81% of the top. Its hold cells draw under 0.4%
of it. Fewer cells at 40b1277 did not lower their power: their switching power rose from 0.274 mW to
0.348 mW, and to 0.383 mW in release 1.2. Which of their paths carry that activity was not read.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - setup and hold at SS in both modes, and hold also at TT and FF
     - met
   * - hold buffers and delay cells, share of cell area
     - under 8% per partition, 10% at the top
   * - channel pick
     - one per core cycle
   * - decision to first data, uncontended
     - 8 core cycles at most
   * - each link with 256-byte packets, two links loaded
     - 98.5 Gb/s (one 256-bit word per link cycle)
   * - core_clk insertion to partition flops and SRAM pins
     - 600 ps, skew 100 ps across levels, 80 ps within one
   * - insertion and skew of the other clocks
     - 350 ps, 80 ps
   * - SLVT cells
     - 35% of cells at most
   * - static IR drop per rail
     - 3% in all, 1% per partition and 2% at the top

RTL freeze
==========

The RTL is frozen at commit ``bbf3831``. From there on a change to rtl/ needs a reason from a sign-off
report, a review case or a failing test, named in its commit. The last changes before the freeze each
had such a reason: the AXI handshake outputs come straight from registers and the reset
synchronizers' test-mode override is a kit gate of its own (both from placed timing, where synthesis
had merged the override into the gates behind it), a cut cell that carries cell_eop ends its packet
normally (R3-5), and the TX FIFO's link side is reset after a core reset that its stopped clock missed
(R3-2).

Release 1.3 changed the RTL for two failing tests, each named in its commit:
reset bridges bring a link side up from any power-up state when its clock starts late (R4-3,
``18fba49``), and a packet dropped at its start ends its drop state with its end cell (R4-4,
``a938ce4``).
Release 1.4 changed the partition's RTL for one failing test: only the link side's own reset starts
the link output's closing state, so no closing burst comes before the link side's idle lines (R4-5,
``15697b8``).

The partition is 58,797 cells after synthesis and 74,616 placed, with 11,181.8 um2 of cells in a die
of 131.922 x 131.760 um (core 129.762 x 129.6 um), 58.1% of the core by the rule under Partition
outline. The top is 33,019 cells after synthesis and 53,726 placed besides its 22 macros, with
6,483.3 um2 of cells in a die of 324.000 x 568.080 um. The die follows from the partition's outline as
Top describes, plus a 6 um strip east of the partitions that holds the link ports' buffers.
