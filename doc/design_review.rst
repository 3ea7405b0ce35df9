=========================
Ruian-EQM design review
=========================

The plan was reviewed by reviewers who had no part in it and were given only the requirements and
the plan. They worked concrete cases through it step by step, recomputed its budgets and reported only
faults that they could show with a failing case. The plan was then fixed, and a second review of the
fixed plan gave the cases R2-1 to R2-6. RTL-1 is a fault of the plan that the runs of the RTL showed,
and its fix changed the architecture. A third review read the requirements and both specifications as
changed by RTL-1 and by the later part of DR-11 (40 channels and the die derived from the partition's
outline), and gave the cases R3-1 to R3-11. It recomputed the budgets from the specification's own
figures and estimated wire delay as optimally repeated wire at SS from the kit's buffer tables and
layer RC, without coupling, detours or via stacks. Its wire figures are therefore estimates, and no
layout run was made for it.

In the rows R3-1 to R3-11 the last column says "specified" where the specification now settles the
case, "fixed in the RTL" or "closed" where a change or a run settles it, and "open" where the fix has
not been made.

Runs named in the last column are runs of the top-level testbench, selected by name (workload,
short_bursts, drr, xoff, one_cell, pool, core_reset, axi_reset, link_reset, all_resets, registers,
protocol). All twelve pass in the sign-off's bench check at both levels in the whole sign-off of
commit e4711bf, and the figures given with them come from that check unless the entry says
otherwise. Layout figures name their run, and port-11 and top-15 are the layouts of that sign-off.
An entry names only what its run checks, and says what was not run or not read.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The pick sees only the head and the next cell. With 96-byte packets on one channel and 256-byte
       packets on another at equal quanta, a charged guess gives the first channel 27% or 60% of the
       link instead of half. A 260-byte packet leaves a 4-byte burst, under the 32-byte minimum.
     - serious
     - Bursts of one or two cells are charged at the pick and longer ones when their walk ends, with
       the channel blocked until then. A cell's data is read only after its own link entry. A short
       final burst is padded with idle control words.
     - drr: 96-byte, 256-byte and 64-byte packets on three channels of link 1 at equal quanta of
       320, with the byte difference of every pair held within the bound that the DRR rule allows.
       The channels send 13,344, 13,312 and 13,376 bytes against a bound of 3,840 (drr_share_pct
       33.33). Four 260-byte packets and other short final bursts follow, each checked for its
       padding.
   * - DR-2
     - One channel alone on a link starts each burst's walk from the head that the previous walk
       returns. That takes about 20 cycles a burst with write conflicts, against 19.3 available, so
       the link reaches only about 95 Gb/s.
     - serious
     - A walker that reaches a burst's end carries on into the channel's next committed cells, up to 8
       addresses ahead. The ingress link write wins its bank and is known a cycle ahead.
     - workload: one channel alone on link 0 with 256-byte packets, 98.509 Gb/s, counted in
       link_gbps
   * - DR-3
     - With 32-byte packets on all four links, about one retained-tail free a cycle can meet an
       allocation or another free in the same bank. A lost free leaks a cell, and the pool is gone in
       about 18 us.
     - serious
     - Free-only requests are granted by the bank arbiter in the bank's slot, so a bank sees at most one
       free and one allocation of another bit in a cycle.
     - one_cell: one-cell packets on all 256 queues, the pool count at the end of every run, and the
       free pool's assertions against a free of a free cell and an allocation of a cell in use
   * - DR-4
     - An idle receive link can finish a calendar every link cycle (2.6 ns), while the core takes the
       held bits 2.2 to 3.3 ns after the toggle. The core can then use a mix of two calendars or a
       metastable bit in the pick.
     - serious
     - Request and acknowledge toggles. The sent calendar stays frozen until the acknowledge returns,
       and a newer one waits in a pending register.
     - xoff: a new calendar in every receive cycle on two links, no burst started on a channel in
       XOFF, and the last calendar winning once the changes stop. The crossing's own assertion holds
       the sent calendar frozen until its acknowledge. The partition's sign-off configuration lists
       the sent calendar as a qualified crossing, and its request, acknowledge and hold as
       synchronizers. The crossings check passes on them in the whole sign-off of e4711bf (64
       crossings from u_xoff_sync.sent). That check judges the structure only and leaves the
       calendar's stability to the bench.
   * - DR-5
     - Bank 0 read for partition 0 and bank 1 read for partition 1 in one cycle pass through one
       shared 2:1 row select, so one of them gets the wrong data.
     - serious as written
     - Each partition has its own 2:1 select in every row.
     - one_cell: the run starts with one-cell packets placed by the write turn, links 0 to 3 in
       banks 0, 1, 4 and 5, which are then sent together, so that both banks of rows 0 and 2 are read by
       two partitions over the same cycles, and then goes on by volume. The ports do not show the cycle
       of each read, and the scoreboard checks every cell's data.
   * - DR-6
     - A core reset alone in mid-burst clears only the FIFO's write pointer. The read side then sees a
       stale fill level and sends old bursts again with a good CRC24.
     - serious
     - Either reset clears both sides of the FIFO. Each side holds its half until it has seen the other
       side's reset, and the link sends idle control words meanwhile.
     - core_reset: core reset alone in mid-traffic on all four links, with the TX checkers failing any
       burst that the model did not send after the reset
   * - DR-7
     - The tail and length memories keep their words through a core reset. A stale valid tail makes two
       queues share a cell, and at power-up the words are unknown.
     - serious
     - After core reset all 128 words are initialized with cell_ready low, and cells of packets open
       across the reset are dropped until the queue's next start cell.
     - core_reset: packets open across the reset, their later cells counted in DROP_RESET, and a start
       cell taken in the cycle cell_ready rises (135 core cycles after the release). A later reset
       meets every queue with a valid tail and an open packet, and each queue then takes a one-cell
       and a two-cell packet from the first cycle of cell_ready. The sign-off's gatesim check of
       e4711bf runs core_reset, with the other eleven runs, on the synthesized and final netlists of
       both levels from three random starts and from all ones, and passes at both. In a random start
       Verilator sets every variable at random, the contents of the tail and length memories
       included.
   * - DR-8
     - A cfg reset alone turns a stale toggle into a write of reset values. A core reset alone lets the
       AXI slave accept a write that is never applied.
     - serious
     - Both ends of every toggle pair are reset by either reset, and the AXI ready outputs stay low while
       either is asserted.
     - axi_reset: each of the two resets alone in the middle of a write and of a read, and an access
       in the first cycle after each reset ends. all_resets: each of them in each cfg cycle of a
       register write.
   * - DR-9
     - With 256 retained tails, 16 interleaved 4,096-byte packets are all admitted. The pool empties with
       nothing committed, and cell_ready falls for good.
     - serious
     - An admission reserve register. A packet that runs the pool below the reserve is ended early
       (the cut of R2-1). cell_ready is low only in reset and memory initialization, and the write bank
       is chosen a cycle ahead.
     - pool: interleaved 511-cell packets with link 0 held in XOFF and RESERVE at 300, the pool held
       near the reserve without a stall, DROP_POOL and CUT_COUNT counted, the pool conserved.
       protocol: RESERVE at 100, below the floor, and every valid queue cut at the floor in
       consecutive cycles, with FREE_COUNT and CUT_COUNT checked.
   * - DR-10
     - ASAP7's scan flops have no reset, and its one flop with asynchronous reset has no scan input.
       With its clock stopped, a link reset built from scan flops never reaches the core.
     - moderate
     - Synchronizers from DFFASRHQNx1, outside the chains and listed. The core learns of a link reset
       from the raw reset through its own synchronizer. The specification gives each reset's minimum
       length.
     - link_reset: link 3's TX clock stopped while its reset is held, and its receive clock stopped
       with a calendar crossing in flight before its receive reset. The scan flush of the whole
       sign-off of 13378b0 (``make scan-sim-port`` and ``make scan-sim-top``) shifts a fixed
       maximal-length pattern through the 16 chains of port-16's netlist in 976 cycles and the 72
       chains of top-20's in 1,045 cycles, with every reset released, and finds all 13,951 and 61,828
       flops at their chain report positions in every cycle. ``make check-floorplan`` in the same run
       finds the partition's 8 and the top's 6 DFFASRHQNx1 flops outside every chain, and no chain
       ending on a synchronizer's first stage.
   * - DR-11
     - A partition has at least 8,384 flops (4,224 in the TX FIFO, 3,904 of channel state). As SDFHx1
       they take 3,056 um2, 82% of what 80 x 80 um holds at 58%.
     - serious
     - Plan about 90 x 90 um, rows of about 100 um, a die of about 290 x 410 um and about 21,000 top
       cells, all to be set again from the first synthesis. After it, CHANNELS is 40, the lowest count
       accepted, and the die is derived from the partition's outline.
     - The first synthesis (RTL at d9645c6, 64 channels) gives the partition 73,835 cells, about
       143.8 x 143.9 um at 58%, so four no longer fit the 410 um die height. At 40 channels (RTL at
       fa5b3df) it has 55,168 cells, still about twice the estimate. With 20 FIFO lines (RTL at 249d035)
       the outline is 131.9 x 131.8 um, and the die derived from it 317.952 x 568.080 um. In the whole
       sign-off of e4711bf the partition has 58,797 synthesized cells and an outline of 131.922 x
       131.760 um, and the die derived from it is 324.000 x 568.080 um (``make check-floorplan``).
   * - DR-12
     - The path from u_port0 through the west strip to link bank 7 is about 620 um, so an allocation
       that must see the same cycle's reads misses by 120 to 350 ps.
     - serious
     - Data reads are registered at the top a cycle before the bank access, the allocation sits beside
       the bank arbiters, and the tail's link entry is written from a register a cycle after the data,
       before the commit. First data moves to cycle 7.
     - top-15, routed, with port-11's views and the clock tree: the sign-off's slack check of
       e4711bf meets setup at SS by 44.8 ps over every path of the top, the worst being a read of
       data bank 7 into u_port1, and the flat timing of both levels (``make check-flat``) by 33.3 ps.
       The allocation and enqueue paths were not read out on their own. On placement with a stand-in
       view (top-6) they met by 12.4 ps or more.
   * - DR-13
     - Macros block M4 over their whole area, and a row carrying 1,024 read bits east on M6 needs 150%
       of its about 820 usable tracks.
     - serious
     - Each partition's read tree is finished west of the east data column on M5 and M7, and then one
       256-bit bus per row runs east on M6.
     - top-15, routed: the sign-off's routing check of e4711bf finds 0 of 58,699 signal nets open,
       no short, no rule violation and no net above M7, and its DRC deck finds no violation in the
       377 of 1,881 windows that it ran on. The data banks' reads into the partitions meet setup at
       SS by 44.8 ps (bank 7) to 208.5 ps (bank 2) (``make review-top``). The read buses' use of M6
       tracks was not measured. On top-6's global route no gcell in the read bus corridors was over
       capacity.
   * - DR-14
     - At SS a SDFHx1 takes 118 to 125 ps from clock to output and 36 ps of setup, which leaves 866 ps
       of logic in a cycle, not the 950 ps that the budget assumed.
     - moderate
     - The budget uses 866 ps. The pick and the link walk may use LVT and SLVT cells within the 35%
       share.
     - port-11, routed with its clock tree and repair: the sign-off's slack check of e4711bf meets
       setup at SS by 7.2 ps, the worst on the rd_rdata input into u_read_issue, and lk_addr by
       44.6 ps. In the flat timing of both levels (``make check-flat``) the worst setup path at SS
       runs from u_port1's link request logic to a channel's state clock gate, at +33.3 ps. SLVT
       cells are 7.25% of the partition's cells. The pick's paths were not read out on their own.
       The first placements (ideal clocks, no repair) had missed only on lk_valid and lk_addr at 64
       channels (WNS -41.3 ps) and on four committed-count bits at 40 channels (up to 15.9 ps).
   * - DR-15
     - The latency count stopped before the crossing. A one-cell burst reaches the PCS 13 to 15 core
       cycles after the pick, and a 256-byte burst 26 to 28.
     - moderate
     - First data is measured at the TX FIFO write (cycle 7), and the testbench also reports the
       latency at the TX pins for both burst sizes.
     - workload: PICK_LATENCY reads 7 on every link (pick_to_data_cycles), and a one-cell and a
       256-byte packet reach the TX pins 28 and 48 core cycles after their end cell on the cell bus
   * - DR-16
     - With the second pass-through stage 285 um from the north clock pin, the output leg takes 1,006 to
       1,059 ps against 1,000, and the skew limit forces 113 to 159 ps of hold delay on each of the 544
       inputs.
     - moderate
     - The stages sit at about 40% and 60% of the die height, the second stage uses LVT flops, and the
       clock trunk and the output leg run on M7.
     - top-15, routed (``make review-top`` on the sign-off's layout and parasitics of e4711bf): the
       inputs meet hold at FF by 85.3 ps from dn_in to stage 1, and the output leg's figures are
       given under R3-4. Whether delay cells sit on the inputs was not read. On top-6's global route
       stage 2 to dn_out had +50.3 ps at SS.
   * - DR-17
     - The kit's Liberty already charges 2.4 mW a clock pin at 900 MHz, more than the stated 1 and 1.5
       mW of the small macros.
     - minor
     - No change. The sign-off configuration adds the stated powers to each instance's Liberty power,
       which overstates the drop.
     - top-15: the sign-off's ir check of e4711bf passes with a drop of 1.24% on VDD (8.67 mV) and
       1.18% on VSS, against 2%. Its report gives only the total power (0.164 W). The power check of
       the same run counts 133.2 mW for the macros, which is the memories' Liberty power (53.3 mW
       over the 18 instances of its instance table) plus the stated 43.0 mW plus the partitions'
       4 x 9.229 mW, so both parts are in the drop.
   * - R2-1
     - A packet discarded behind a backlog has stored cells that the partition can't tell apart, so
       they are joined to the queue's next packet.
     - serious
     - The cut: the cell that meets the low pool is stored as the packet's error end (link entry error
       bit), the reserve is never below 264 cells, and the packet is sent with an error end of packet.
     - pool: every cut packet must arrive with an error end of packet, and at least one must
       arrive
   * - R2-2
     - When only banks being read have free cells, the cell write finds no bank.
     - serious
     - The write takes such a bank, and that bank's read waits one cycle.
     - pool: after a core reset, eight queues of link 0 take one bank each, bank 0 is emptied, and the
       next 288 writes fill banks 1 to 7, so that only bank 0 has free cells. Cut cells then arrive in
       every cycle while partition 0 waits to read bank 0, and each write takes bank 0 while the read
       waits. The data of every cell is checked by the scoreboard. The arbiter's branch for a write
       into a requested bank, which no run reached before, is covered by this case alone (56 cycles,
       counted by a probe of the arbiter that is not kept). The same case holds a retained tail's read
       behind the writes, as given under Protocol model counterexamples.
   * - R2-3
     - The plan has no programmable channel map, which the requirements ask of the AXI4-Lite registers.
     - serious
     - CHANNEL_MAP per queue, used in the burst control words and to reorder each calendar before the
       registered pick mask.
     - registers: two channels of link 1 swap numbers during traffic. xoff: link 0 runs through a
       reversed map. core_reset: a swapped map returns to the identity.
   * - R2-4
     - A synchronizer that asserts asynchronously drives the synchronous resets of running logic, so
       flops can take its edge inside their setup window and enter reset in different cycles.
     - moderate
     - Two ordinary flops follow the two asynchronous ones, and the minimum reset lengths include them.
     - all_resets: every reset at once at its minimum length from a random point in traffic, cfg and
       core resets in each cfg cycle of a register write, and receive and core resets in each receive
       cycle of a calendar crossing. The four-state reset simulation of the whole sign-off of
       e4711bf (``make reset-sim-port`` and ``make reset-sim-top``) starts port-11's and top-15's
       final netlists from unknown state and holds every reset low for its minimum length. Every
       control output is known from 9.166 ns on and stays known for 200 core cycles from 62.352 ns.
       It judges no data output and no value.
   * - R2-5
     - A link TX reset removes a burst from the middle of a packet, and the rest of the packet is sent
       as good.
     - serious
     - Each channel keeps a mid-packet flag, and the packet's end after the reset carries an error end
       of packet. R3-3 gave two cases that the flag missed, which the closing bursts of release 1.1
       cover.
     - link_reset: TX reset of link 1 alone in mid-burst, after which a packet begun before it must be
       finished with an error end
   * - R2-6
     - A receive-clock reset clears the XOFF bits, so every stopped channel of the link starts sending.
     - serious
     - Either reset clears both ends of the XOFF handshake and sets all 64 XOFF bits, and picks resume
       only after a complete new calendar.
     - link_reset: receive reset of link 2 with traffic waiting and a calendar in every cycle of the
       reset, LINK_STATUS and STATUS showing no calendar until one is sent. all_resets: a receive
       reset in each receive cycle of a calendar crossing.
   * - RTL-1
     - A 256-byte burst starts on the link only once its closing word has crossed, and the builder
       writes that word with the next burst's first cell. 16 lines hold the burst, its closing word,
       the next cell, the crossing lag both ways and the reads reserved in flight only with idle words
       between 256-byte bursts, so a link at full load is about 93% busy (92.99% on the TX path alone,
       93.652 Gb/s in the workload run).
     - serious
     - 20 lines, derived in the specification under TX FIFO, beyond the plan's 12 to 16. The pointers
       are Gray-coded over a range centred on 32, since 20 is not a power of two.
     - workload: link_gbps 98.509 with two links loaded and with one channel alone
   * - R3-1
     - Cells are allocated in any bank, so every partition reads all eight link banks, and only two
       stand in its own row. From link bank 7 to partition 0's pins the return runs at least 363 um,
       plus 20 um across the core interface channel. Of the top's 556 ps for lk_rvalid and the entry
       fields, the link bank read takes 240 ps and an 8:1 select about 200 ps, which leaves 116 ps for
       383 um. Repeated M7 wire with LVT buffers needs about 153 ps for that, and M5 or RVT 250 to 300
       ps, so the estimate misses by 40 to 190 ps.
     - serious
     - None, and the budget (top 556 ps, partition 525 ps) is kept. The fix that was studied would
       split the lk_r* budget as rd_rdata is split (top 889 ps, partition 192 ps) and place each
       partition's link return select beside its own pins. A register stage is no fix, because a walk
       at one cell per three cycles falls below the 0.415 cells per cycle of a link at full rate.
     - Closed by run top-15. Its routed layout, timed on the sign-off's parasitics by ``make
       review-top``, meets every link bank's return into the partitions at SS, the worst by 185.5 ps
       (link bank 6) and the best by 270.0 ps (link bank 3), all into u_port0's lk_rerror or
       lk_rnext. The data banks' reads meet by 44.8 ps (bank 7) to 208.5 ps (bank 2). The whole
       sign-off of the top at commit e4711bf passes, with setup +44.8 ps at SS.
   * - R3-2
     - A core reset while a link clock is stopped resets the FIFO's write side only. Take a read side
       at lap 1, line 7. When the clock starts again it has not been reset, and it compares the
       synchronized write pointer of lap 0, line 0 with its own, so it sees 13 lines. They hold old
       bursts with good CRC24 words, which go out again until the TX reset is pulsed.
     - moderate
     - Built: the write side carries its reset to the link side as a level, a register that crosses
       through a synchronizer that no reset clears. It stays asserted until the write side has seen the
       read side in reset, so a read side whose clock was stopped resets itself when the clock starts
       and sends idle lines while the level is set. The specification gives the scheme under Resets.
     - Fixed in the RTL. core_reset stops link 1's TX clock under a backlog through a core reset, with
       no TX reset. It checks that the TX side reports not running while the clock is stopped, that
       the lines of the third to sixth edges after the restart are idle, that no burst from before the
       reset follows, and that the waiting packets go out once the link runs by itself. The way back
       with a TX reset before the clock starts is still run on link 0.
   * - R3-3
     - Packet P of channel c goes out as B1 (256 bytes, SOP) and B2 (44 bytes, end). B1 reaches the
       wire, B2 is picked, and the TX reset asserts before B2 is written. Every burst picked before the
       reset is discarded, so no burst is left to carry P's error end, and the receiver sees c's next
       packet start after B1 without an end. In the reverse case B1 is discarded before the wire and
       B2 goes out after the reset with SOP 0 on a channel that has no open packet.
     - moderate
     - Built in release 1.1. The link output keeps a record of the channels that have a packet open
       at the receiver, from the words that it sends, and only a core reset clears it. After any
       reset of the TX side it sends a closing burst with an error end on every open channel before
       any other burst, and it sets SOP on a burst that would continue a packet on a channel that is
       not open. The record follows the wire rather than the writes into the FIFO, because lines in
       the FIFO are lost at the reset. The specification gives the scheme and the cases under Resets.
     - Closed in release 1.1. link_reset,tx_reset drives both cases, all 40 channels open at once,
       channels 40 to 63, XOFF before the closing, a second TX reset during the closings, a TX reset
       overlapping a core reset and a stopped link clock through the ports, several of them on all
       four links, each case failing on release 1.0's RTL. The reset bench's closing_sweep asserts the TX reset in every
       core cycle from the last burst's release to 32 cycles later, and a second reset in each link
       cycle around a closing burst. The TX reset model of ``make model`` checks the scheme with
       eight rule-breaking variants.

       On release 1.0's RTL (``ed0f669``) under the release 1.1 testbench every case fails. In the
       runs of 2026-12-25 (R4-1) each case ran alone, as ``make sim-rtl SIM_RTL=<ed0f669>/rtl
       TEST=link_reset,tx_reset SEED=1 SIM_PLUSARGS=+case=NAME``, and its first failing line after
       the link_reset steps was::

           last_burst    BENCH FAIL at 15021.235 ns: link 0: line with header 56 before the closing bursts of channels 5
           first_burst   BENCH FAIL at 14940.697 ns: link 0: burst with SOP 0 on channel 7, which has no packet open at the receiver
           many          BENCH FAIL at 18133.639 ns: link 0: line with header 56 before the closing bursts of channels 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39
           upper         BENCH FAIL at 17619.235 ns: link 0: line with header 56 before the closing bursts of channels 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63
           xoff          BENCH FAIL at 16120.003 ns: link 3: no closing burst 61 link cycles after the reset, with channels 8 11 12 15 16 19 20 open
           second        BENCH FAIL at 15610.981 ns: link 0: line with header 56 before the closing bursts of channels 0 1 4 5 8 9 12
           core_overlap  BENCH FAIL at 16517.683 ns: link 0: line with header 56 before the closing bursts of channels 26 27 30 31
           stopped_tx    BENCH FAIL at 16037.053 ns: link 0: line with header 56 before the closing bursts of channels 32 33 36 37
           stopped_core  BENCH FAIL at 16078.367 ns: link 1: no closing burst 1 link cycles after the reset, with channels 32 33 36 37 open
   * - R3-4
     - The spine is 30 um wide and holds 468 M7 tracks, fewer than the 544 bits and the clock planned
       on M7 there. The dn_clk pin is on the north edge, so the clock trunk to stage 2 and the output
       leg always add up to the die height of 568 um. With about 100 ps to spread the clock over 544
       flops, 72 to 90 ps of LVT clock to output and the 5% derate, the estimate gives 420 to 515 ps
       against the 470 ps that the output path has.
     - moderate
     - None, and the spine stays 30 um. The review proposed 40 um with LVT or SLVT repeaters on the
       clock trunk and the output leg.
     - Closed by run top-15 (``make review-top`` on the sign-off's layout and parasitics). Stage 2 to
       dn_out meets setup at SS by 128.4 ps and hold at FF by 43.2 ps, and dn_in to stage 1 by
       127.7 ps and 85.3 ps. dn_clk has 309.6 ps of insertion and 9.5 ps of skew at SS (make
       checks). The spine carries 72.3 mm of M7 wire on 2,647 nets, and at its busiest height
       (312 um from the south edge) 232 of its 468 M7 tracks are in use, so the 30 um spine is kept.
   * - R3-5
     - With RESERVE at 320 and 319 cells free, the second cell of a two-cell packet arrives with
       cell_eop. The cut stores it as the end cell with the error flag, so a complete, good packet goes
       out with an error end and is counted in CUT_COUNT, although ending it normally takes the same
       cell.
     - moderate
     - Built: a cell that carries cell_eop is never cut and ends its packet normally, without the
       error flag and without a count. The specification states the rule under Admission and the cut
       rule.
     - Fixed in the RTL. protocol sends two-cell packets on 32 queues whose end cells arrive with the
       pool below the floor, and checks that they end with a good end of packet, that CUT_COUNT counts
       only the other 128 packets, which were cut, and that a later cell of each of the 32 queues that
       is not a start cell counts in DROP_RESET. The testbench's model fails an error end after a cell
       that carried cell_eop in every run.
   * - R3-6
     - Packet P1 is open in queue q when P2 arrives with a start, a middle and an end cell. P2's start
       cell becomes P1's error end, and P2's later cells are dropped without a count. CUT_COUNT counts
       P1, but no counter counts P2.
     - minor
     - The specification states the exception: the packet whose start cell closes an open one is lost
       and is counted by no counter.
     - Specified under Admission and the cut rule. one_cell sends a one-cell packet into an open one
       and checks CUT_COUNT against the model.
   * - R3-7
     - A start cell can meet several reasons to drop, for example LIMIT at 0 and the pool below the
       reserve, and the counter that counts it was not given. The full flag was listed before the
       invalid check, although an invalid queue has no full flag of its own.
     - minor
     - The specification gives the order that the ingress uses: DROP_INVALID, then DROP_FULL, then
       DROP_POOL, and exactly one counter counts each dropped packet. The full flags of channels 40 to
       63 are tied to 0, so an invalid queue never reads an unknown flag.
     - Specified under Admission and the cut rule. Every run compares DROP_INVALID and the sum of
       DROP_FULL and DROP_POOL with the model. No directed case meets two reasons at once.
   * - R3-8
     - If queue channels 2 and 7 both map to Interlaken channel 5, bursts of two packets interleave on
       channel 5. If the map changes from 5 to 9 in mid-packet, channel 5 is left open at the receiver
       and channel 9 gets a continuation without a start.
     - minor
     - The specification requires a one-to-one map, written only for queues that are idle, and leaves
       the link's output undefined otherwise. Latching the number per packet is not planned.
     - Specified under Scheduling. The registers run still swaps two channels' numbers during traffic
       of one-burst packets, which the rule no longer allows.
   * - R3-9
     - A core reset while a receive clock is stopped clears the core end of the XOFF handshake only.
       With both toggles at 1 before the reset, the core then sees the static request as pending,
       takes the calendar frozen before the reset and resumes picks under it, although all channels
       should be XOFF until a new calendar arrives.
     - minor
     - The XOFF crossing already had the fix when this case was raised: after its reset the core holds
       the receive side closed through a level that no receive reset clears, and takes no request until
       it has seen that side closed and open again, so a toggle left from before the reset is never
       taken (eqm_xoff_sync). The specification says so under Resets.
     - Fixed in the RTL. link_reset stops link 2's receive clock with both toggles at 1 through a core
       reset, and checks that for 1 us after the clock starts the link sends no burst and LINK_STATUS
       shows no calendar, and that the waiting packets go out after a new calendar.
   * - R3-10
     - The partition's core of 129.762 x 129.6 um is 58.01% full with the cell area alone. The tap and
       end cells add about 70 to 100 um2, and repair buffers, tie cells and the clock tree more, so a
       placed design is above 58%.
     - minor
     - The specification states that the 58% is taken on the synthesized cell area with scan flops,
       before tap cells, port buffers and repair.
     - Specified under Partition outline. check-port holds the outline to this formula (port-4:
       58.0%, placed design area 60%).
   * - R3-11
     - A replenishment is never decided in two consecutive cycles. A channel alone on its link with
       QUANTUM 16 and 256-byte bursts needs 16 replenishments, 32 cycles, between bursts, while a burst
       leaves every 19.3 cycles at full rate, so the link runs at about 60%.
     - minor
     - The specification gives the minimum quantum for full rate, 64 bytes for 256-byte bursts, since
       a burst of three to eight cells is charged only about 7 cycles after its pick. At 16 the link
       runs at 46%, not 60%.
     - Specified under Deficit round robin, with the rates that the workload run measures for a
       channel alone at QUANTUM 16 to 64.
   * - R4-1
     - The release 1.1 note (Tests) and R3-3 say that every directed case of link_reset,tx_reset
       fails on release 1.0's RTL, but no record quoted a failing line, so no shown run supported the
       claim.
     - minor
     - Each case was run on release 1.0's RTL, and its first failing line is quoted in R3-3.
     - Closed by the runs of 2026-12-25 of ``make sim-rtl`` in a checkout of ``47c3855``, whose
       testbench is that of ``13378b0``, with SIM_RTL set to the rtl folder of ``ed0f669``. All nine
       cases fail. core_overlap fails only at its last step, a TX reset alone after the core reset
       (2 errors). Its overlapping TX and core resets pass on 1.0's RTL, because the case expects no
       closing burst after a core reset and 1.0 sends none. The one run with every case
       (``TEST=link_reset,tx_reset SEED=1``) ends in ``BENCH FAIL: 241 errors``, but its first failing
       line (1124.279 ns) comes from the TX reset of link 1 in the link_reset steps, and the testbench
       prints only the first 60, which end inside upper. Each case was therefore run alone with
       ``SIM_PLUSARGS=+case=NAME``. The link_reset steps run first in every such run and give the same
       11 failing lines there as in a run with ``+case=none``, which selects no case, so the line
       quoted is the first after them. make sim-rtl then exited with 0 on a failing run, and the
       verdict was read from the log's last line. It now fails unless the log holds BENCH PASS.
   * - R4-2
     - Release 1.1 carries 8,989 hold buffers in the partition and 1,159 hold buffers and 1,743 delay
       cells at the top, and no record says which hold checks they serve. A hold buffer on a path
       that toggles in the functional mode draws power in every cycle.
     - moderate
     - ``make hold-classes`` attributes every hold cell to its class, and the specification (Hold
       repair) gives each class its cause and fix. One line a class of release 1.1:

       - partition scan hops (8,140 cells): chains stitched again by clock leaf after the clock tree,
         1,250 left;
       - returned-data registers (590): hold budgets of rd_rdata and rd_rvalid set from flat timing,
         none left;
       - other core input registers (132): a minimum delay of -25 ps after flat timing showed 0 to be
         10.1 ps short, 220 now;
       - partition XOFF inputs (97), scan_in and register to register (30): no fix, 118 and 11 now;
       - top scan hops (1,331): the same restitch (top-24);
       - cfg_clk to core_clk at the top (491): no fix, bounded by the other clocks' 350 ps insertion;
       - top cell bus, AXI4-Lite, XOFF pins, memory inputs and the rest (1,080): no fix.
     - Runs port-17 to port-21 and top-21 to top-24 (run record "Hold cell recovery"), and the
       classification of the build of ``make signoff`` at 40b1277. The partition's hold cells fell
       from 733.9 um2 to 133.4 um2 and the top's, in top-24, from 199.6 um2 to 132.7 um2. In release
       1.2 (``2b0947b``, run record "Release 1.2") the partition keeps 133.4 um2 and the top has
       200.0 um2, 0.4 um2 over 1.1's: the 18 ps functional hold margin of its routed repair, which
       took the top's hold at FF to +12.7 ps, added delay cells. Commit ``bdc7857`` gives the extra
       hold to the memory inputs alone, and its run top-29 read 126.7 um2 with the same setup and
       hold in the sign-off's slack and electrical checks. Release 1.3 (``7cd2e1b``, run record
       "Release 1.3") runs it with a new layout of both levels: the top's hold cells take 186.1 um2
       and the partition's 163.8 um2, so the case is closed.
   * - R4-3
     - With a link clock held low from power-up, each reset handshake between core_clk and that clock
       took a register of the link side that had never been clocked as an answer. The TX FIFO's write
       side could run against a read side that was never reset (the status bits at 1, bursts picked,
       a_no_overflow firing), the record of open packets kept its power-up value and the link closed
       channels it had never opened, and the XOFF crossing could take a calendar that was never sent.
     - serious
     - Fixed in the RTL (``18fba49``). Reset bridges carry the write side's reset, the core reset and
       the XOFF crossing's core side reset into the link clocks and keep them while the clock is
       stopped, and the write side runs on an answer that the bridge clears. A core reset now clears
       the record of open packets with the clock stopped too, which the core reset's known limit
       covers (specification, Resets).
     - Closed by the reset bench's late clock runs: 48 of 128 fail on the RTL of ``5e4f5df`` and all
       pass on ``18fba49``, and by the whole sign-off of ``7cd2e1b`` (run record "Release 1.3").
       Not shown failing: the check that each channel left open by a core reset through a stopped
       clock starts its next packet with SOP 1, since every fault found that reaches it first sends
       closing bursts, which an earlier check fails.
   * - R4-4
     - A packet dropped at its start cell kept the queue's drop state past its end cell, so a later
       cell with cell_sop 0 on that queue was dropped with no count, against the interface's rule that
       every dropped cell is counted.
     - moderate
     - Fixed in the RTL (``a938ce4``): the drop state of a packet dropped at its start ends with its end
       cell, and a cut packet's rest is still dropped without a count until the next start cell. The
       reference model has the same mend.
     - Closed by the registers run's first case: DROP_RESET reads 1 on the RTL of ``5e4f5df`` and 4 on
       ``a938ce4``, as the interface asks.
   * - R4-5
     - A TX reset could send one closing burst before the link side's reset had sent its idle lines.
       The FIFO's read side enters its reset through the write side's bridge, which clears without a
       clock edge, and the closing state started on that reset as well as on the link side's own,
       which comes through its synchronizer up to two link edges later. With the clock running it
       happened at about a third of the core phases for a reset just after a link edge, and on every
       restart of a clock stopped through a TX reset with a channel open.
     - moderate
     - Fixed in the RTL (``15697b8``): only the link side's own reset starts the closing state. The
       read side's reset still holds the output idle.
     - Closed by the reset bench's run tx_reset_order and the link monitor's rule that no closing
       burst comes before the 4th link edge after the TX reset ends. On the RTL of ``830bc29`` 16 of
       56 edge trials (core phases 10 to 13 of 14 on every link), 12 of 12 stopped clock trials and 1
       of 8 overlap trials fail, and all pass on ``15697b8``. The reset bench's self-test runs the
       old line as tests/cases/closing_on_read_hold.patch. Release 1.4 (``6abacd8``) holds the
       repair and passed the whole sign-off with every own check (run record "Release 1.4").

Protocol model counterexamples
==============================

Each variant of the protocol models that breaks one rule must fail in ``make model``, and each has a
directed case in the top-level testbench. The specification describes the cases under Protocol models.
A case that holds a bank only by traffic volume says so.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Model variants
     - Directed case
     - Run
   * - queue_protocol_early_end_read
     - 48 one-cell packets stored on link 0 channel 5 in XOFF, then 48 more back to back after its
       release, while links 1 to 3 walk and read 16 channels each. The RTL assertion
       a_link_read_not_free in eqm_top fails any link read of a cell that is free in the pool, or
       whose free is granted or registered; a copy of the RTL whose walker asks for the entry of the
       cell that it read last (the self-test case bench_link_read_after_free) fails it in protocol.
       It does not see a cell that was freed and allocated again before the read.
     - every run; protocol
   * - queue_protocol_early_free_only
     - A one-cell packet of link 0 channel 8 takes row 0 of bank 0 while bank 0 is the only bank with
       free cells. Its read as the retained tail waits behind cut cells written into bank 0 in every
       cycle, and the channel's next packet commits among them. A free-only request issued before the
       read lets row 0 be written again first, which the scoreboard sees in the packet's data. A copy
       of the RTL whose refill does not wait for the tail's read (the self-test case
       bench_refill_before_tail_read) fails the pool run and passes the other eleven. protocol also
       sends a one-cell and a two-cell packet on channel 6 at gaps of 0 to 16 cycles, by volume.
     - pool, protocol
   * - queue_protocol_no_retained_tail
     - a two-cell packet drains link 0 channel 7, and a packet of the same queue follows at each gap
       of 0 to 31 cycles
     - protocol
   * - queue_protocol_early_commit
     - two-cell packets into empty channels of an idle block, one at a time and then eight in
       consecutive cycles. The RTL assertion a_read_after_link_write in the link arbiter fails a link
       read that names the cell of the link write in the same cycle. A copy of the RTL that holds
       each link write four cycles longer (the self-test case bench_link_write_late) passes the
       scoreboard of every protocol case and fails the assertion; with three cycles it passes both,
       so in that run the earliest link read of a cell came four cycles after its link write.
     - every run; protocol
   * - queue_protocol_no_init, ingress_pipeline_no_init
     - a core reset with every queue's tail valid and a packet open, then a one-cell and a two-cell
       packet to each queue from the first cycle of cell_ready
     - core_reset
   * - queue_protocol_low_reserve, ingress_pipeline_low_reserve,
       ingress_pipeline_aged_count_low_reserve
     - RESERVE at 100 and every valid queue cut at the floor in consecutive cycles, with FREE_COUNT and
       CUT_COUNT checked
     - protocol
   * - ingress_pipeline_no_last_write_bypass, ingress_pipeline_word_bypass
     - cells of queue 74 at gaps of 0, 1 and 2 cycles, then packets of queues 74, 75 and 74 in all gap
       patterns and pairs of sizes, and the same on queues 212 and 213
     - protocol

Surviving mutants
=================

The sign-off's mutant check of the RTL at commit bbf3831 left seven survivors at each level. Five of
them now have a case that fails on them. For the others the table gives the reason why we expect no
port test to fail them. These reasons come from reading the RTL and are not proofs, so the mutants
stay survivors. The kills of top 28, 92 and 109 were first seen in Verilator on a copy of the RTL that
carries one mutant at a time, and the figures in their rows come from those runs. The sign-off's mutant
check of that testbench at the top catches 27 of 30 and 19 of 20, and at the partition 27 of 30 and 16
of 20; this is the testbench of release 1.0. Commit 7cf0972 then added the cases for top 98 and
partition 102, and the sign-off's mutant check of it (``--only design,bench,mutants`` at both levels)
catches 27 of 30 and 20 of 20 at the top and 27 of 30 and 17 of 20 at the partition, with the bench
figures unchanged. Top 0, 17 and 29 and partition 11, 16, 18, 90, 99 and 100 are left.

Release 1.1 changed the partition's RTL, and the sign-off draws its mutants afresh from it, so the
numbers move. At commit 64ab3dd the check catches 28 of 30 and 20 of 20 at the top and 27 of 30
and 17 of 20 at the partition. Two mutants of the new draw lay in the changed logic and survived
the first cases: a stuck bit in the choice of the lowest open channel on link 1 (top 1) and link 3's
read-side hold input stuck at 0 (top 17). 64ab3dd runs the TX reset cases on all four links with
all 40 channels open, with channels 40 to 63 in use, and with every link clock stopped through a
core reset, which kills both. The survivors left are the mutants of the table below under their
new numbers: top 0 and 18 (17 before), and partition 11, 16, 18, 90, 100 (99 before) and 101 (100
before). No mutant like top 29 is in the new draw.

Release 1.3 changed the RTL of both levels again (the reset bridges and the ingress drop state). In
the whole sign-off of ``7cd2e1b`` the check catches 27 of 30 and 20 of 20 at the top and 26 of 30 and
18 of 20 at the partition. The survivors are top 0, 18 and 19 and partition 6, 13, 18, 21, 90 and 99.
Seven are mutants of the table under new numbers. Two are new: partition 6 clocks the TX FIFO's
answer flop on the inverted clock, and top 18 holds link 3's read-side hold input of the link output
at 0, the mutant that 64ab3dd had killed as top 17 and that survives again. No case was written for
either, and the table gives our reasons.

Release 1.4 left the RTL of release 1.3 as it was but for one line of the link output, and its whole
sign-off gave the same figures. Commit ``9ca226d`` added pick_rotation to the drr run (see the
paragraph after the table). The sign-off's mutant check of it (``--only
lock,design,bench,coverage,mutants`` at both levels) catches 27 of 30 and 20 of 20 at the top and 26
of 30 and 19 of 20 at the partition: partition 90 is caught, and the survivors are top 0, 18 and
19 and partition 6, 13, 18, 21 and 99. Coverage is the same as at release 1.4.

The sign-off simulates each mutant in the RTL as Yosys writes it, without assertions, and the
testbench does not reach inside the design. An assertion on a gated clock, such as one that would
fail partition 11's always-open gate, can therefore not catch a mutant there, and none was written.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - Mutant
     - Change
     - Case, or why none
     - Run
   * - top 28
     - bank 2's round robin skips partition 2's reads after a grant to partitions 0 and 1
     - bank_share: one-cell packets of 32 channels on each link, all in bank 2, sent together. The
       links' last packets must reach the wire within 40 ns of each other. They come 3.3 ns apart, and
       102.2 ns with the mutant.
     - protocol
   * - top 92
     - the AXI slave takes a write address while it still holds one
     - pipelined_writes: a second write's address and data offered from the cycle after the first
       one's handshakes. The mutant takes the second address before the first response and loses a
       response.
     - axi_reset
   * - top 109
     - channel 13 of partition 3 takes a window with no next cell as a two-cell burst
     - equal_pair on link 3 channels 12 and 13, two-cell packets on equal quanta: 64 bytes against
       256, beyond the bound of 128
     - drr
   * - top 0
     - channel 39 of partition 1 leaves walker 0's charge out of its state enable
     - none. A walker's charge lands in the cycle after the burst's last cell joins the burst. In that
       cycle the walker still offers the channel its window, or steals it for another channel, or the
       data read of its last pop reaches the channel, so the enable is already high.
     -
   * - top 17 (18 in release 1.1, 19 in release 1.3)
     - the settings clock gate of channel 8 of partition 1 runs on the inverted clock
     - none. QUANTUM, LIMIT and CHANNEL_MAP of that channel then load half a cycle early, in the cycle
       of the write. The ports bound the moment a register write takes effect only by its handshake and
       its response.
     -
   * - top 29, partition 99 (100 in release 1.1)
     - the receive side of the XOFF crossing ignores its own reset (top 29, partition 0), or never sees
       the core reset (partition 99)
     - none. The core side's hold closes the receive side through every core reset and receive reset.
       The receive side's own reset moves only its first and last receive cycle, in which a calendar
       may be either taken or ignored.
     -
   * - top 98
     - channel 14 of partition 1 takes every window of walker 1 as holding a next cell
     - second_walker_tail on link 1: channel 13 takes a 1,024-byte packet on a quantum of 64, which
       keeps walker 0 bound to it, and channel 14 a three-cell and then a one-cell packet, so walker 1
       offers that cell alone. The mutant frees it at its read in place of keeping it as the retained
       tail, so the pool count after draining is one high and the channel's next packet matches none
       sent. Earlier cases in drr had not reached this cycle.
     - protocol
   * - partition 102
     - the TX FIFO loads line 19 in every cycle in which its write pointer stands there
     - stopped_link_steps on every link: the TX clock stops under the link's backlog and then runs
       one edge at a time with 40 ns after each. With the clock stopped the FIFO can hold all 20
       lines, which the derivation of 19 lines under TX FIFO in the specification does not cover,
       and the write pointer then stands on the oldest line. The mutant overwrites it, and link 2
       sends a control word with a bad CRC24 and then bursts that match no packet.
     - link_reset
   * - partition 11 (13 in release 1.3)
     - the state clock gate of channel 13 is always open
     - none. In a cycle without an event every register of the group loads its own value, since a
       channel with no committed cells always has a deficit of 0.
     -
   * - partition 16 (18 in release 1.3)
     - the builder never keeps its 3 words back near a control word
     - none found. The specification's depth of 19.25 lines counts the margin as 0.75 line, and the
       FIFO's 20 lines leave another 0.75 line, which we expect to absorb the same 3 words when the
       margin is missing. This is not proved.
     -
   * - partition 18 (21 in release 1.3)
     - the refill arbiter passes over channel 11 while any lower channel asks
     - none. Channel 11's refills come later in a round, and the specification sets no order of
       refills. Its positive deficit holds back the next replenishment, so its share is unchanged.
     -
   * - partition 90
     - the scheduler counts a channel as backlogged at all times
     - no case of its own. Replenishments are then also decided with no channel backlogged, every
       other cycle, which can give a channel that becomes backlogged its quantum one cycle earlier.
       The specification does not fix that cycle. Since the drr run begins with pick_rotation, the
       mutant fails the exact DRR rounds on link 0: channel 9 sends 64 bytes to channel 10's 4, off
       the 1:4 share. By our reading, not checked in a trace, the release there now falls on such a
       cycle, so channel 9, out of XOFF a cycle before channel 10, takes its quantum alone, and the
       kill rests on the parity of that cycle.
     - drr
   * - partition 100 (101 in release 1.1, 99 in release 1.3)
     - channel 36 sets its tip as known on every window but walker 1's
     - none. The first event of a channel after reset is its first commit, which sets the tip in both
       versions, and the tip then stays known until the next reset. A pick, a refill, a bound walker
       and a queued cell all need a commit first, and the core reset that clears the tip clears
       them too. At the partition the mutant is in every partition.
     -
   * - partition 6 (release 1.3)
     - the TX FIFO's answer flop read_alive runs on the inverted link clock
     - none. The answer then rises half a link cycle earlier or later, after two clean edges of the
       read side either way, and the write side sees it only through a two-flop synchronizer, whose
       spread is larger. The ports bound when the link runs again only to within a few cycles.
     -
   * - top 18 (release 1.3)
     - the link output of partition 3 never sees its read side held
     - none. Since the reset bridges, every reset that holds the read side also resets the output,
       through the core reset's bridge or the TX reset, at most two link edges later, except for the
       drain after a TX reset. No line can be read while the read side is held, and since ``15697b8``
       the hold starts no closing, so the held line that the mutant keeps is cleared by the output's
       reset before anything else is sent. The cases of 64ab3dd killed it when a core reset reached
       the read side alone, which no longer happens.
     -

A fault outside the sign-off's draw, the rotating pick's register of the positions above the last
winner loading only while no channel asks (eqm_pick_arbiter, ``if (any)`` read as ``if (!(any))``),
keeps that register at 0, so the pick always starts from channel 0. In every DRR case but
pick_rotation the deficit ends each channel's turn, so a fixed priority changes only the order of the
bursts within a round and the shares stay within their bounds. pick_rotation, first in the drr run,
fills eight channels of link 0 (1, 4, 5, 12, 20, 27, 33 and 39) with 24 one-cell packets each on a
quantum of 4,095 in XOFF and releases them after one other channel, whose positive deficit holds off
the replenishment until all eight have left XOFF (specification, Deficit round robin). While all
eight are backlogged their burst counts on the wire must stay within 2 of each other. On the RTL they
stay within 1, with no burst out of the rotating order (sign-off bench of ``9ca226d``, drr run); the
bench self-test case pick_fixed_priority (``make bench-selftest``) applies the fault and must fail
the drr run with this message; in the simulator the fault leaves the bound after 11 bursts of the
eight, with one channel at 3 and another at 0. The same module serves the refill choice, where the fault changes only the order of
refills, which the specification does not set (see partition 18 above).

Reset tests
===========

The requirements ask for each reset alone in mid-traffic, an access in the first cycle after each reset
ends, each reset at its minimum length alone and together from a random start state, and resets in
each cycle of a transfer between clocks. The top-level testbench covers part of this. A reset
testbench of eqm_top (eqm_reset_tb) covers the rest in seven runs of its own: alone, minimum,
xoff_sweep, tx_sweep, register_sweep, closing_sweep and tx_reset_order. It watches the top's ports only and reuses the testbench's
model and stimulus packages, so every cell, burst and register value is checked as in the top-level
runs. Every run starts with the clocks running and no reset asserted, so that the block works from
its power-up state (unknown in the simulator, zeros or random values in Verilator), and then asserts
every reset at once for exactly its minimum length. ``make reset-bench`` runs all seven with the
simulator, and ``make reset-bench-selftest`` shows that xoff_sweep fails on a copy of the RTL whose
XOFF crossing keeps its request toggle through a receive reset.

Where a reset meets a port with no handshake of its own, the testbench judges it as follows. The
pass-through must carry 0 from the third dn_clk edge of a dn reset, and after the release either 0 or
dn_in of two edges before, with the first value through by the sixth edge. A calendar sent at the
first to the tenth rx edge after a receive reset or a core reset must be ignored or taken whole, with
no calendar taken before one that is ignored, and from the eighth edge on it must be taken. A packet
committed while a TX reset is held must leave whole once the link runs again.

After a reset of the TX side the testbench keeps, for every link, the channels that the receiver has
open and the link output's record, and checks each line whole: the closing bursts must match their
specified line, come lowest channel first for exactly the open channels, each followed by an idle
line and ahead of any other line. A continuation on a channel that the record holds closed fails,
and so does a start of packet on an open channel, except on a channel that a core reset left open,
which is the core reset's known limit and is counted, not failed. The
reference model ends a packet with its closing burst, takes the rest of a broken packet with SOP set
and an error end, and drops whatever a core reset leaves unfinished on the wire. The first closing
burst after a TX reset must come within 60 idle lines, a bound of the testbench's own, since the
specification gives none.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Run
     - Result
   * - core reset alone in mid-traffic
     - core_reset, and alone eleven times at random phases
     - pass
   * - cfg reset alone in mid-traffic
     - axi_reset, and alone in four writes
     - pass
   * - dn reset alone in mid-traffic
     - all_resets, which checks dn_out from the ninth edge after the release only, and alone three
       times with the rule above
     - pass
   * - TX reset alone in mid-traffic
     - link_reset on link 1, and alone on each link
     - pass
   * - receive reset alone in mid-traffic
     - link_reset on links 0 and 2 together and on links 2 and 3 alone, all_resets on link 1, and
       alone on each link, ten times each
     - pass
   * - access in the first cycle after a core reset
     - core_reset (a start cell in the cycle cell_ready rises) and axi_reset (a register read and
       write presented right after it). alone presents a write while the ready outputs are low and
       sends a calendar at each of the first ten rx edges after the release.
     - pass
   * - access in the first cycle after a cfg reset
     - axi_reset (a write presented right after it), alone (a write and a read presented before the
       ready outputs rise) and register_sweep (after every trial)
     - pass
   * - access in the first cycle after a dn reset
     - alone only. The top-level runs do not check the first values after the release.
     - pass
   * - access in the first cycle after a TX reset
     - alone only: LINK_STATUS bit 0 reads 0 during the reset, and a packet committed in it leaves
       whole once the link runs (figures below)
     - pass
   * - access in the first cycle after a receive reset
     - alone only: a calendar at each of the first ten rx edges after the release, on each link
     - pass
   * - each reset alone at its minimum length
     - core_reset, axi_reset, link_reset and all_resets at fixed points. minimum applies each of the 11
       resets alone at random points and phases in traffic, three or four times each.
     - pass
   * - all resets together at their minimum lengths
     - all_resets once from a random point in traffic. The reset testbench does so at the start of
       every run, and minimum three more times in traffic and in six random sets of resets.
     - pass
   * - from a random start state
     - The reset testbench's runs in the simulator from an unknown start, and in Verilator from zeros,
       from three random starts and from all ones. The top-level runs start with every reset asserted.
     - pass
   * - a link clock held low from power-up, from random start states
     - late_tx0 to late_tx3 and late_rx0 to late_rx3 (``make reset-late``, part of reset-bench): every
       flop of eqm_top starts random, from 16 seeds for each clock, every reset is held 30 to 50 ns
       from power-up, and the clock starts after traffic and register reads (R4-3)
     - pass, 128 runs
   * - XOFF calendar handshake
     - all_resets: receive and core reset at each of 11 rx cycles of one calendar. xoff_sweep: receive
       reset at each of 12 rx cycles and core reset at each of 24 core cycles, each with one calendar
       and with a second one waiting, and a new calendar that must govern afterwards.
     - pass
   * - TX FIFO pointers
     - tx_sweep: TX and core reset at each of 40 core cycles after a one-cell packet's end cell.
       The packet went out whole in some trials and was lost in others (figures below), and the
       queue's next packet always went out whole.
     - pass
   * - order of the link output after a TX reset
     - tx_reset_order: a TX reset 5 ps after a link edge at each of 14 core phases on each link with
       a burst on the wire, 12 resets met with the link clock stopped, 4 core resets and 4 second TX
       resets overlapping one. No closing burst may come before the 4th link edge after the reset
       ends (R4-5).
     - pass
   * - TX FIFO reset level
     - tx_sweep only: a TX reset from 0 to 31 core cycles after a core reset, and a core reset as long
       after a TX reset, on each link
     - pass
   * - cfg_clk to core_clk register path
     - all_resets: cfg reset at each of 18 cfg cycles and core reset at every second core cycle of a
       write. register_sweep: a write and a read, the cfg reset at each cfg cycle from 2 before the
       request to 19 after it and the core reset at each core cycle from 4 before to 39 after.
     - pass

The figures below come from the runs with seed 1 on the frozen RTL, in the simulator through
``make reset-bench`` and in Verilator built as the sign-off builds a bench. The two differ by the one
edge of synchronizer release that the specification allows.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Run
     - Simulator
     - Verilator
   * - first dn_in through the pass-through, dn_clk edges after the release
     - alone
     - 6
     - 5
   * - first calendar taken after a receive reset, rx edges after the release
     - alone
     - 6
     - 6
   * - first calendar taken after a core reset, rx edges after the release
     - alone
     - 6
     - 5
   * - packet held through a TX reset, first word on the wire after the release
     - alone
     - 42 to 64 ns
     - 41 to 89 ns
   * - one-cell packets sent whole and lost in the 80 FIFO transfer trials
     - tx_sweep
     - 40 and 40
     - 43 and 37
   * - writes applied, and not, under the cfg and the core reset
     - register_sweep
     - 20 and 2, 2 and 42
     - 20 and 2, 2 and 42
   * - run time of the five runs
     - all
     - 15.5 s in all
     - 3.9 to 8.6 s a run

The Verilator runs were also made from three random starts and from all ones, and all five passed in
each. Those runs are not part of ``make reset-bench``. What the reset testbench does not do is stop a
link clock through a reset, which the top-level runs core_reset and link_reset cover, or run on a
netlist.
