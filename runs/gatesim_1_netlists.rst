gatesim-1: first netlist simulations
====================================

Two netlist benches now run on the laid-out levels from ``tb/gate/gate.mk``. The scan shift run
(``make scan-sim-port``, ``make scan-sim-top``) holds scan_en and test_mode at 1, runs every clock
at 100 MHz in phase, and feeds each chain a walking one, 15 zeros and random bits of its own. Each
bit must come out of scan_out exactly the chain's length later, inverted when the chain holds an odd
number of flops, because the SDFH cells have only QN. In the last 16 cycles every flop's QN is also
compared with the bit that its place in the chain report gives, so a chain whose order differs from
the report fails even though its length is right. The reset run (``make reset-sim-port``, ``make
reset-sim-top``) starts the netlist from unknown state in four-state simulation, holds every reset
low for the minimum length of the specification's Resets section with the clocks at their
functional periods and the other inputs at 0, and reads the control outputs every core cycle for
200 cycles from 41.6 ns (16 cycles of the slowest clock) after the last reset ends. The control
outputs are the valid, ready, full and header outputs of the port tables in the interface
specification. Data outputs are left out, because they come from registers without a reset.

Both benches ran in the project's simulator with the kit's cell models and no delays. A run takes
about a second on the partition and 3 to 6 s on the top.

Results
-------

The partition was simulated as placed, from netlists written from two placed databases, and as
routed, from its final netlist. The top was simulated as placed and as routed, with the partition's
final netlist in each of the four instances. The times in the table are those of the databases, on
24 December.

===================  ======  ======  ======================================  =======================
Netlist              Chains  Flops   Chain lengths                           Result
===================  ======  ======  ======================================  =======================
Partition, placed    16      13,874  14 x 896, 890, 440                      shift (before the order
at 00:38                                                                     check) and reset pass
Partition, placed    16      13,876  14 x 896, 890, 442                      shift and reset pass
at 03:33
Partition, final     16      13,876  14 x 896, 890, 442                      shift and reset pass
at 03:38 and 04:14                                                           both times
Top, placed at       72      61,528  5 x 965, 109 (cfg_clk) and 2 x 545      shift and reset pass
01:34, final                         (dn_clk), then the final partition's
partitions                           chains four times
Top, final at 04:23  72      61,528  as above                                shift and reset pass,
                                                                             with the chain report
                                                                             of its own layout run
===================  ======  ======  ======================================  =======================

The final top netlist first shifted every chain at its reported length and polarity but failed the
order check on the top's eight own chains. The chain report beside the flow's results belonged by
then to a placement restarted three minutes after that netlist was written, and a trace of chain 0
from scan_in[0] through the netlist agreed with it at 6 of the first 124 positions. With the chain
report of the layout run that wrote the netlist, the same netlist passed the order check as well.
The benches now take the chain report from beside the final netlist where the layout keeps a copy.

A later database of the top, taken after its clock tree from a layout run still in progress, also
passed both benches with the final partition, so the clock trees' buffers caused no race that these
benches could see. The partition's chains hold an even number of flops and the top's own chains an
odd number, so only the top's own chains invert. The lockup latch of the partition's chain 15 holds
no bit and is not counted. The reset run printed the same lines at both levels::

    reset: resets end at 20.784 ns, checked from 62.352 ns for 200 core cycles
    reset: every control output known from 9.166 ns on

Each bench was seen to fail on a bad partition netlist, which ``make gate-selftest`` makes from a case
file in ``tests/cases/`` and expects to fail:

=========================  =================================================  ===============================
Case                       Change                                             Result
=========================  =================================================  ===============================
gate_scan_flop_cut         one flop taken out of chain 3                      scan_out mismatches, first known
                                                                              bit after 895 cycles
gate_scan_flops_swapped    two neighbouring flops of chain 7 swapped          0 mismatches at scan_out, 24 in
                                                                              order
gate_reset_sync_tied       both asynchronous flops of the TX-side link reset  tx_hdr unknown in 200 of 200
                           synchronizer with RESETN tied high                 cycles
=========================  =================================================  ===============================

An inverting chain of the partition was also checked once by hand: the netlist of
gate_scan_flop_cut with a chain report that leaves the cut flop out passes, with chain 3 as 895
flops, inverting.

The sign-off's netlist simulation
---------------------------------

The sign-off's gatesim check (``signoff run ... --only gatesim``) runs the testbench in Verilator
from three random starts and from all ones. Every run failed, from some random starts only, on an
RTL assertion in the first clock cycles:

===========================  ===========================  =================================================
Level and netlist            Starts that fail             First failure
===========================  ===========================  =================================================
eqm_port, synthesized        seed3, every run             eqm_ingress spare bits of tail_read, first edge
eqm_port, final              seed3, every run             the same
eqm_top, synthesized         seed1 to seed3, every run    eqm_xoff_sync a_sent_frozen, first rx_clk edges,
                                                          later eqm_tx_fifo a_no_write_waiting at the
                                                          first core edge
eqm_top, final               seed1 to seed3, every run    as the top's synthesized netlist
===========================  ===========================  =================================================

The assertions are disabled while their reset is 1 or unknown, which covers a four-state start. From
a random two-state start the synchronizers' timed flops and the registered copies after them read
"released" for the first two or three edges, while the state that the assertions judge is random. A
probe bound into eqm_ingress showed ``rst=0 s2=1 rdata=fc6cc93a440ace9f`` at time 0 of the failing
start. The failures come from the RTL's assertions and not from the netlists, and the final netlists
fail in no other way. The later runs had twelve testbench runs, and the top's first failure moved
with the RTL of its partitions.

With the testbench's assertions switched off from power-on until the core reset has been held for 8
cycles, the sign-off's own builds passed every run from the failing starts in a scratch copy: 12 of
12 on the partition's final netlist, 33 of 33 (11 runs, three starts) on the top's synthesized
netlist and 36 of 36 (12 runs, three starts) on the top's final netlist. That change belongs to the
testbench and is not made here, so the check still fails. The first run of each level started before
its final DEF was written and reported it missing, with no final netlist built or run.

Not checked
-----------

The scan runs shift only. Capture is not simulated, and no pattern of a test generator has been run.
All runs are without delays, so they say nothing on timing. The top's final netlist had no chain
report beside it, so its order check needed the report from the layout run's own folder. The reset
run judges no data output and does not check the values of the control outputs.
