checks-2: own checks on the product layouts of both levels
============================================================

This run of ``make checks`` (2 threads, 5 minutes 57 seconds) read the layouts that the product
targets had written: the top of ``make final-top`` as it stood at 04:23 and the partition of
``make final-port`` as rebuilt at 04:55. The top was laid out on the views of the partition build
before that one, so the flat view joins a top and a partition from two builds with the same pins. The
whole sign-off runs had not yet written their netlists and parasitics, so the flows' own netlists
and SPEF stood in, as in checks-1. Since checks-1 the flat check also names the worst path over all
path groups (it named the first group's before).

Compared with the layouts of checks-1, the top's clock tree now meets insertion at every corner and
the flat functional mode nearly closes. What still fails is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - checks-1
     - checks-2
   * - flat setup, func, SS
     - -172.3 ps
     - -2.8 ps
   * - flat hold, func (SS, TT, FF)
     - +26.5, +14.4, +6.0 ps
     - +37.6, +24.5, +12.1 ps
   * - flat hold, shift (SS, TT, FF)
     - -330.7, -347.7, -362.9 ps
     - -108.0, -110.4, -115.7 ps
   * - core_clk insertion (SS, TT, FF)
     - 683.2, 585.5, 541.7 ps
     - 492.1, 364.0, 295.6 ps
   * - core_clk skew across levels (SS, TT, FF)
     - 504.7, 438.6, 410.7 ps
     - 217.5, 139.6, 106.8 ps
   * - core_clk skew in the top (SS)
     - 318.4 ps
     - 217.5 ps
   * - core_clk skew in each partition (SS)
     - 32.3 ps
     - 28.4 ps
   * - other clocks, worst insertion and skew (SS)
     - 195.9 and 7.1 ps
     - 224.7 and 11.6 ps
   * - hold buffers, partition and top
     - 4.43% and 5.23%
     - 6.93% and 3.61%
   * - SLVT share, partition and top
     - 5.15% and 17.30%
     - 5.92% and 18.43%
   * - floorplan and scan items failed
     - 0 of 32
     - 0 of 33

The one setup miss at SS is a link request leaving partition 0 for link bank 1, and it is the only
failing endpoint:

.. code-block:: text

   FAIL setup/func/SS: WNS -2.8 ps, TNS -2.8 ps, worst path u_port0/u_link_request.slot_busy[2]$_SDFFE_PP0P_/QN -> u_link_bank1.u_macro/addr_in[4]

In the shift mode every clock port carries the same tester clock, so the partition's TX FIFO
pointers are timed between ilk_tx_clk and core_clk like any other path. Partition 3's link clock
comes straight from the top's east pins and reaches its registers after 121 to 130 ps at SS, while
its core clock comes through the top's tree and arrives after 428 to 457 ps. The capture at the
pointer synchronizers is therefore later than the partition's own timing assumed:

.. code-block:: text

   FAIL hold/shift/SS: WNS -108.0 ps, TNS -24296.2 ps, worst path u_port3/u_tx_path.u_fifo.read_code[1]$_SDFFE_PP0P_/QN -> u_port3/u_tx_path.u_fifo.u_read_pointer_sync.meta[1]$_SDFF_PP0_/D

The skew in the top comes from the memories. At SS the data banks are clocked from 274.6 ps and the
tail memory at 492.1 ps, against 406.6 to 456.9 ps at the partitions' registers.

Not judged
----------

- Clock-path slew: no limit is set in either mode. The worst clock-network slew read 213.6 ps at
  SS and 190.3 ps at TT, at data bank clock pins. Sign-off's own clock check judges clock-pin slew
  at TT against its 60 ps bar, and this run did not read its result.
- Parasitics: the partition's tie net behind ``_105141_`` has loads but no parasitics in its SPEF,
  so that item fails in every session, as in checks-1.
- The top's halos, which the routed layout does not keep.

Self-test on these layouts
--------------------------

``make checks-selftest`` was run again on the same inputs (1 minute 40 seconds). Every bad input
failed on its item, and here the good inputs pass the same items (hold at SS +37.6 ps, core_clk
insertion 492.1 ps, the top's outline), so each case shows the fault and not the layout:

.. code-block:: text

   FAIL hold/func/SS: WNS -1952.4 ps, ...                 (2 ns of hold uncertainty)
   FAIL insertion/core_clk/SS: 1192.1 ps, at most 600 ...  (700 ps of source latency)
   FAIL clock_slew/func/SS: worst 213.6 ps at u_data_bank6.u_macro/clk, limit 1 ps ...
   FAIL outline: die 317.952 x 568.080 um, ... gives 317.952 x 583.200 um   (14 um gap)
