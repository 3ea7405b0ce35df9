checks-1: first run of the own checks on routed levels
=======================================================

The own checks (``make checks``, at 2 threads) were first run on the routed partition of run port-8
(``make final-port``) and on a routed top from a layout experiment, which was placed on partition
views written from an earlier routed partition. Neither is a signed-off level and the top is not the
product target's layout, so the figures below describe these two layouts only. The whole sign-off
runs had not yet written their netlists and parasitics, so the inputs were given on the command
line:

.. code-block:: text

   make checks FLAT_TOP_NETLIST=.../eqm_top.v FLAT_TOP_SPEF=.../eqm_top_CORNER.spef \
       FLAT_PORT_NETLIST=build/eqm_port/final/eqm_port.v \
       FLAT_PORT_SPEF=build/eqm_port/final/eqm_port_CORNER.spef \
       CHECK_TOP_DEF=.../eqm_top.def CHECK_PORT_DEF=build/eqm_port/final/eqm_port.def

Both flows write the same parasitics for SS, TT and FF, because the kit has one set of extraction
rules, so the corners differ only in their Liberty. The whole run took 5 minutes 49 seconds.

Fixes to the checks in this run
-------------------------------

The first pass had three faults of its own. We fixed them and ran again.

The flat view read only the top's constraints, so the partition's own crossings were lost. Every
path between core_clk and a link clock inside a partition was timed as synchronous, and the top's
bound on the raw link resets names partition pins, which a flat netlist has no path to end at
(``set_max_delay: no path can end at 'u_port0/ilk_rx_rst_n'``). The check now applies the
crossings section of the partition's constraints to each instance, with that instance's link
clocks and resets, in the functional mode.

The parasitics item counted 2,336 drivers without parasitics. Of these, 2,332 drive nothing: the
memories' unused read bits and the partition's unused full-adder carry outputs. The item now counts
only nets with a load.

Two of the top's pass-through scan chains went through a pair of inverters that the repair had
built from an INVx2 and a CKINVDCx20, which the trace did not follow. It now follows CKINV cells
too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (func, SS)
     - First pass
     - After the fixes
   * - setup, flat
     - -1,512.1 ps
     - -172.3 ps
   * - drivers without parasitics
     - 2,336
     - 4 with a load
   * - partition chains passed by the top
     - 62 of 64
     - 64 of 64

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Measured
     - Verdict
   * - flat setup, func (SS, TT, FF)
     - -172.3, +64.2, +130.2 ps
     - fails at SS
   * - flat hold, func (SS, TT, FF)
     - +26.5, +14.4, +6.0 ps
     - met
   * - flat setup, shift (SS)
     - +4,584.3 ps
     - met
   * - flat hold, shift (SS, TT, FF)
     - -330.7, -347.7, -362.9 ps
     - fails
   * - core_clk insertion (SS, TT, FF)
     - 683.2, 585.5, 541.7 ps
     - fails at SS
   * - core_clk skew across levels (SS)
     - 504.7 ps
     - fails
   * - core_clk skew in the top (SS)
     - 318.4 ps
     - fails
   * - core_clk skew in each partition (SS)
     - 32.3 ps
     - met
   * - other clocks, insertion and skew (SS)
     - at most 195.9 ps and 7.1 ps
     - met
   * - hold buffers, partition
     - 4.43% (5,974 buffers)
     - met
   * - hold buffers, top
     - 5.23% (2,058 buffers, 2,410 delay cells)
     - met
   * - SLVT share, partition and top
     - 5.15% and 17.30%
     - met
   * - floorplan and scan, partition
     - 16 items
     - met
   * - floorplan and scan, top
     - 16 items, halos not judged
     - met

The worst flat setup path at SS runs from the raw port ilk_tx_rst_n0 through a string of hold
buffers to the partition's register ``drain``:

.. code-block:: text

   FAIL setup/func/SS: WNS -172.3 ps, TNS -34188.1 ps, worst path core_rst_n -> u_core_reset_sync.u_first/RESETN
   FAIL boundary_setup/func/SS: worst -172.3 ps, ilk_tx_rst_n0 -> u_port0/drain$_SDFFE_PP0P_/D

The shift-mode hold misses are removal checks of the raw link resets at the partitions' core_clk
reset synchronizers. In the flat view core_clk reaches partition 3's registers after 651 to 683 ps
at SS, while the reset comes straight from the top's pin, so only flat timing shows this.

.. code-block:: text

   FAIL hold/shift/SS: WNS -330.7 ps, TNS -71026.4 ps, worst path ilk_tx_rst_n3 -> u_port3/u_tx_reset_core.u_first/RESETN

The top's core tree clocks the tail memory at 178.5 ps and partition 3's registers at up to
683.2 ps, which is the 504.7 ps of skew across levels. The clock tree of this top was not balanced
against the partitions' own insertion.

The flat sessions run in the router's timer, about 20 seconds each. To see that it agrees with
OpenSTA, the functional mode at SS was timed once more in sta from the same script and inputs
(with sta's command for capturing a report in place of the router's), which took 16 minutes. Both
name the same worst paths across the boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - func, SS
     - Router's timer
     - OpenSTA
   * - setup WNS
     - -172.3 ps
     - -168.8 ps
   * - setup TNS
     - -34,188.1 ps
     - -31,817.5 ps
   * - hold WNS
     - +26.5 ps
     - +26.6 ps
   * - worst boundary hold
     - +35.8 ps
     - +35.9 ps

Not judged or not run
---------------------

- Clock-path slew. Neither mode's constraints set ``set_max_transition -clock_path``, so the check
  says so and judges nothing. For information, the worst clock-network slew was 123.4 ps at SS (at
  a data bank's clock pin) and 81.6 ps at TT.
- The four nets of the partition's tie cell ``_104760_`` have loads but no parasitics in the
  partition's SPEF, so the parasitics item fails in every session.
- The routed top keeps no placement blockages, so its macro halos were judged on the placed top
  only (all 22 macros have one there).
- The hold-buffer table gives one figure for all three corners, because one database holds the
  repair of every corner.
- ``make checks-selftest`` ran its six bad inputs against a placed top without a clock tree. Each
  failed on its item, but the hold and insertion cases failed there with the good constraints too,
  so they show only that the check can fail. The hold-buffer, SLVT and top outline items pass with
  their good inputs, and the slew item reports no limit with the good constraints, so those cases
  also show that the bad input is what fails them.
