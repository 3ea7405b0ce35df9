Release 1.4
===========

Commit ``6abacd8`` is main after the R4-5 repair (``15697b8``, ``3ae9854``, ``51b3a08``), the top's
delay buffers for memories early at SS (``cfbc0d8``) and one change of the partition's flow: each
input port's buffer is put at its pin before the placement's repair and fixed there after detailed
placement (``6abacd8``). This record covers runs port-26, port-27 and top-33. ``make signoff`` on a
clean clone passed at both levels with every own check passing.

The views check and the input buffers
-------------------------------------

In the layout of ``3ae9854`` (run port-25) the partition's views check found 30 setup table points
of 14 xoff_calendar bits and of reg_valid 5.5 to 7.2 ps below flat timing, at the 80 ps input
transition point only. Flat timing of xoff_calendar[56] at SS in a session of the router on
port-25's final netlist and SPEF, at the four corners of the table point, against the view:

=====================  ==========  ==========
Clock, data slew       Flat        View
=====================  ==========  ==========
0 ps, 0 ps             124.08 ps   124.08 ps
80 ps, 0 ps            115.31 ps   115.31 ps
0 ps, 80 ps            148.53 ps   141.36 ps
80 ps, 80 ps           139.75 ps   132.59 ps
=====================  ==========  ==========

So the clock slew agrees and the data slew does not. The path report shows why: the pin drove
18.5 fF of wire to its port buffer, 20.9 ps of wire delay away, and the slew at the buffer's input
was 63.0 ps with an ideal edge at the pin and 143.0 ps with an 80 ps edge. Flat timing adds the
pin's slew to the wire's, and the view takes less from it. The pins off were those with the most
wire: the ten that the report lists load 14.8 to 18.7 fF in the SS view, where the median input pin
loads 0.82 fF.

``6abacd8`` moves the one buffer or inverter that each input pin drives to the pin before the
placement's repair, keeps the pin's net from repair, and fixes the cell after detailed placement. A
first trial without the fixing (partition alone, working copy of ``95a8264``) still had 2 points
off: the clock tree's repair had put reg_addr[4]'s inverter back 65 um from its pin. With both
steps (run port-26, the same working copy at 8 threads), 403 buffers went to their pins, 37 inputs
have none (reg_wdata bits 12 to 31, which nothing reads, the 16 scan_in pins, which the scan stitch
joins straight to their chains' first flops, and test_mode, which the constraints hold at 0), and
the views check passed at every corner. Port-26's final netlist is byte for byte that of port-27.

The run
-------

A clean clone of ``6abacd8``, with build/ a link to an empty folder, ran ``make signoff
SIGNOFF_CORES=12`` on 15 cores. It built both levels and was stopped in the partition's sign-off
run, together with port-26's sign-off run, which shared its process group. ``make signoff`` was then
run again in the same clone and build: it found the layouts up to date by their content digests,
ran the sign-off command at both levels and the own checks, and exited with 0 after 7,152 s.

=================================  ==========  ==================================================
Step                               Time        Result
=================================  ==========  ==================================================
``make signoff``, first            43 min      layouts of both levels and views; stopped in the
                                               partition's sign-off run
``make signoff``, again            7,152 s     exit 0: SIGNOFF PASS at both levels, every own
                                               check passed
``signoff run --release``,         6,455 s     SIGNOFF PASS, 28 checks; lock 3/3, record 21/21
partition (3 cores)
``make final-top`` again           1,790 s     the top rebuilt as ``make signoff`` builds it
                                               (see below): netlist and DEF byte for byte those
                                               that the sign-off read
``signoff run --release``, top     3,722 s     SIGNOFF PASS, 30 checks with the levels
(12 cores)                                     check; lock 3/3, record 21/21
``make handoff``                   543 s       26 files, manifest runs/release_1.4_manifest.txt
=================================  ==========  ==================================================

While the partition's release run went on, ``make routed-picture-top`` was called at 2 threads.
The layout stages' digests hold the thread count, so make began to rebuild the top in that build
from synthesis, and removed its final folder; it was stopped 31 minutes in, together with the top's
first release run, which had been reading the same folder for 49 minutes. ``make THREADS=8
TOP_PORT_LIB=build/eqm_port/views/eqm_port_SS.lib final-top``, as ``make signoff`` calls it, then
rebuilt the top: its synthesized netlist and final DEF have the SHA-256 that the sign-off's report
lists as its inputs. The GDS's digest differs; the first GDS was gone, so the two were not
compared, and the top's release run, started again on this build, checks the new one. The pictures in doc/images come
from this build, drawn by the picture script alone.

The partition's routed ECO read setup +27.8 ps at the slow corner and hold +13.2 ps at the fast one
after its first functional round, and its later rounds found nothing to repair. The sign-off read
+24.0 ps at SS, on rd_rvalid's path from its pin (input delay 889 ps) through the port buffer, one
AND gate and a hold buffer to u_read_issue.returned; the worst path inside the partition has
+48.4 ps. In port-25 the same rd_rvalid path had +51.5 ps: its buffer now sits at the pin and
drives the wire to the gate, where before it sat near the gate. The top's routed repair kept its second functional round at setup +84.2
ps and hold +15.2 ps on the router's extraction.

Own checks, as the second ``make signoff`` printed them:

::

    PASS setup/func/SS: WNS 46.7 ps, TNS 0.0 ps, worst path u_port3/g_channel[20].u_channel.tip_valid$_SDFF_PP0_/QN -> u_port3/g_channel[26].u_channel.count_left[11]$_SDFF_PP0_/D
    PASS hold/func/FF: WNS 12.7 ps, TNS 0.0 ps, worst path u_ingress.s2_data[177]$_DFF_P_/QN -> u_data_bank4.u_macro/wd_in[177]
    PASS hold/shift/SS: WNS 34.9 ps, TNS 0.0 ps, worst path u_port3/u_tx_path.u_fifo.g_line[8].stored[263]$_DFF_P_/QN -> u_port3/u_tx_path.u_fifo.g_line[8].stored[254]$_DFF_P_/SI
    PASS insertion/core_clk/SS: 571.0 ps, at most 600; 58609 pins, 502.3 to 571.0 ps (u_data_bank0.u_macro/clk to u_data_bank1.u_macro/clk)
    PASS skew_across/core_clk/SS: 68.6 ps, at most 100
    PASS skew/core_clk/top/SS: 68.6 ps, at most 80; 4865 pins, 502.3 to 571.0 ps (u_data_bank0.u_macro/clk to u_data_bank1.u_macro/clk)
    PASS skew/core_clk/top/FF: 58.9 ps, at most 80; 4865 pins, 289.2 to 348.1 ps (u_config.u_regs.port_reg_wdata[25]$_DFF_P_/CLK to u_data_bank1.u_macro/clk)
    PASS hold_buffers/eqm_port/SS: 2172 hold buffers and 0 delay cells, 178.87 of 10615.64 um2, 1.68%, at most 8.0%
    PASS hold_buffers/eqm_top/SS: 994 hold buffers and 1480 delay cells, 179.10 of 6340.71 um2, 2.82%, at most 10.0%
    PASS views/SS: 6448 of 6448 arc points within tolerance, 0 off, 0 without a flat path
    PASS views/TT: 6448 of 6448 arc points within tolerance, 0 off, 0 without a flat path
    PASS views/FF: 6448 of 6448 arc points within tolerance, 0 off, 0 without a flat path
    reset-bench: tx_reset_order pass in 5.5 s
    reset-bench: 128 late clock runs, 0 failed, in 159.0 s

The views' largest differences from flat timing are now 0.71 ps on a clock-to-output arc, 0.01 ps
on hold and 3.66 ps on setup (scan_in[9] at 80 ps of slew, one of the pins without a buffer); in
port-25 they were 0.60, 0.04 and 7.16 ps.

Figures
-------

==================================  ==================  ==================  ==================
Sign-off figure                     Release 1.3         3ae9854             6abacd8
==================================  ==================  ==================  ==================
partition setup at SS, hold at FF   +31.9, +14.2 ps     +45.4, +14.0 ps     +24.0, +12.9 ps
top setup at SS, hold at FF         +75.3, +13.9 ps     +66.4, +5.9 ps      +72.0, +12.7 ps
flat func setup SS, hold FF         +71.4, +13.9 ps     +61.6, +5.9 ps      +46.7, +12.7 ps
flat shift hold at SS               +32.5 ps            +34.7 ps            +34.9 ps
core_clk insertion at SS            561.0 ps            588.9 ps            571.0 ps
core_clk skew in the top, SS / FF   54.8, 49.9 ps       92.8 (FAIL), 67.6   68.6, 58.9 ps
core_clk skew across levels, FF     51.3 ps             67.6 ps             60.4 ps
cfg_clk skew at SS                  not read            13.9 ps             47.0 ps
partition synthesized cells         60,558              60,153              60,153
partition placed cells, cell area   67,912, 10,659.2    67,440, 10,624.6    67,396, 10,615.6
top synthesized cells               33,034              32,927              33,067
top placed cells, cell area         52,390, 6,402.3     52,285, 6,378.3     52,200, 6,340.7
partition hold cells                2,001, 163.8 um2    2,007, 165.7 um2    2,172, 178.9 um2
top hold cells                      2,574, 186.1 um2    2,086, 157.2 um2    2,474, 179.1 um2
SLVT share, partition and top       8.74%, 16.49%       7.40%, 15.55%       6.54%, 16.53%
partition power (one copy)          9.180 mW            9.259 mW            9.233 mW
top power                           163.255 mW          163.653 mW          162.705 mW
static IR drop, partition and top   0.31%, 1.11%        0.31%, 1.22%        0.33%, 1.10%
mutants caught, partition           26/30, 18/20        26/30, 18/20        26/30, 18/20
mutants caught, top                 27/30, 20/20        27/30, 20/20        27/30, 20/20
coverage, partition (lines, br.)    99.60%, 98.77%      99.60%, 98.77%      99.60%, 98.77%
==================================  ==================  ==================  ==================

The top synthesizes against the partition's SS view, whose input pins now load less, and came out
with 140 more cells. The top's hold at FF is still set by u_data_bank4's data inputs, now with
+12.7 ps. cfg_clk's skew at SS rose from 13.9 ps to 47.0 ps (limit 80 ps), between
u_config.u_axi_slave.ar_addr[11] and awready_q; why was not read. The mutant survivors are those of release 1.3 under the same numbers (partition 6, 13,
18, 21, 90, 99; top 0, 18, 19).

Verdict lines
-------------

::

    SIGNOFF PASS eqm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS eqm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS eqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are the release runs. runs/signoff.csv is the record that ``--record``
wrote in the second ``make signoff``.
