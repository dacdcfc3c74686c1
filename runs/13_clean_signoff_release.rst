=========================================================
Run 13: clean sign-off and release 1.0
=========================================================

The flow of run 12 with the ECO stage's capacitance margin and the Liberty
views' per-table load index, built by make signoff from a fresh clone with
an empty build folder and the locked limits present, so that the lock check
is judged. Thread count 8 in every flow stage. The routed block, the views
and every figure below come from that one build.

1 How the run was made
======================

The first clean build (commit 3086cb9) passed the flow, the ECO stage and
the views, but its sign-off step stopped at once:

.. code-block:: text

   signoff run signoff/sve.toml --record --release -j 12
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command takes --record and --release only in separate runs. make
signoff now takes --record alone, and make release judges the release bars
afterwards on the same build. The clean build was made again from a fresh
clone of the commit that carries this change (5e0dba6), with
make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8", and then make
release. The flow stages are repeatable at a fixed thread count: the repair
counts, stage spreads and slacks of both builds agreed line for line through
the ECO stage, and the final DEF of the two builds is byte for byte the
same, as are the figures that the two sign-off runs wrote.

2 Sign-off
==========

The sign-off run with --record, on the build of commit 5e0dba6 (DRC took
3,525 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3525 s
           note: density was not checked
   PASS  goals        5 of 5 items passed
   PASS  faults       7 of 7 items passed, 175 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sve: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check (design, size, structure, equiv, crossings, antenna,
placement, bench, coverage, grid, parasitics, corners, macros, constrained,
exceptions, sdc, power, routing, gatesim, rtl, ir, lvs, mutants) passed;
frozen, rebuilt and levels have nothing to judge in this configuration. The
lock check was judged against the locked limits and passed. The goals:

.. code-block:: text

   bench_chip_interval_cycles       12288 (at most 12400)
   bench_max_record_latency_cycles  12414 (at most 12800)
   record_latency_spread_cycles     0 (at most 0)
   bench_max_pixel_latency_cycles   36 (at most 48)
   die_area_um2                     2.9651e+06 (at most 2.966e+06)

Setup +0.322 ns at the slow corner (functional), hold +0.095 ns fast,
+0.174 ns typical, +0.292 ns slow; shift-mode setup +7.04 ns. No pin over
its slew, capacitance or fanout limit; the closest is input6218/X (the
buffer of scan_in[5]) at 295 fF against 300 fF. Static IR drop 0.095%
(1.14 mV, VDD) and 0.068% (0.817 mV, VSS); power 51.0 mW in the workload,
25.2 mW of it in the clock tree. runs/signoff.csv holds the figures.

The release bars were judged first on the build of commit 3086cb9, whose
routed DEF and sign-off figures are identical, after its own --record run
(SIGNOFF PASS, 30 passed):

.. code-block:: text

   signoff run signoff/sve.toml --release -j 6
   PASS  drc          3 of 3 items passed, 509 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS sve: 31 passed; not applicable: frozen, rebuilt, levels

make release on the build of commit 5e0dba6, the build of this record,
then printed:

.. code-block:: text

   signoff run signoff/sve.toml --release -j 12
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 466 s
   PASS  faults       7 of 7 items passed, 225 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS sve: 31 passed; not applicable: frozen, rebuilt, levels

CI (.ci/run with an empty home folder, 3 threads) passed on the commit that
first carried this record.


3 The flow, stage by stage
==========================

==============================  ==============  ==============  ==============
Step                            Stage spread    Worst setup     Worst hold
                                (ns)            (ns)            (ns)
==============================  ==============  ==============  ==============
Clock-tree hook, before         2.278           -               -
Clock-tree hook, after          0.983           +0.02           +0.15
Global-route hook, before       0.922           -               -
Global-route hook, after        0.749           +0.020          +0.150
Routed, before the ECO stage    1.605           +0.313          -0.019
After the ECO stage             1.041           +0.322          +0.095
==============================  ==============  ==============  ==============

Spreads are at the slow corner with the corners' wire capacitance; the hooks
read placement and global-route estimates, the ECO stage its own extraction.
The clock-tree hook bypassed 18 delay buffers on the macro branches, inserted
1,060 hold buffers, and balanced the stages with 92 buffers, 138 cells
upsized and 63 pin swaps; the shift-mode hold repair found 4 scan-data
endpoints under the margin. The global-route hook added 14 buffers, 22
upsized cells and 13 pin swaps. The ECO stage bypassed 3 more delay buffers
on u_surf's branch, balanced with 170 upsized cells and 87 pin swaps,
inserted 38 hold buffers, re-routed all 61,909 signal wires and ended with
0 routing violations. The routed flow alone misses the stage-balance rule;
run 14 gives the cause and three attempts.

4 Cells and power against run 11
================================

Cells of the final block by origin (scripts/cell_census.py), against run 11
(the flow before run 12, with the scan pins free in every session):

==============================  ==============  ==============
Cells                           Run 11          Run 13
==============================  ==============  ==============
Logic                           49,545          49,554
Registers                       5,664           5,664
Placement repair (place*)       3,617           2,506
scan_en and reset trees         -               1,003
(fanout*)
Hold buffers                    1,337           1,273
Clock buffers (clkbuf*)         1,314           1,320
All cells                       62,582          62,430
Cell area                       928,991 um^2    916,424 um^2
Power in the workload           50.8 mW         51.0 mW
==============================  ==============  ==============

Timing the flow against the modes saved 1,111 placement-repair buffers and
64 hold buffers; the scan_en tree that placement repair now builds (its
case analysis is lifted for that repair) takes 1,003. In all, 152 fewer
cells and 12,567 um^2 less area. Run 11's census of the smaller groups was
not kept.

5 Worst paths
=============

Sign-off's five worst setup paths at the slow corner and five worst hold
paths at the fast corner, functional mode (the functional setup and hold
reports of the sign-off run):

.. code-block:: text

   setup, slow_1p08V_125C
   0.322  u_look3.u_macro                        -> u_corr_ctrl.look_rdata_q[114]$_DFF_P_
   0.331  u_look3.u_macro                        -> u_corr_ctrl.look_rdata_q[119]$_DFF_P_
   0.335  u_look3.u_macro                        -> u_corr_ctrl.look_rdata_q[118]$_DFF_P_
   0.388  u_look2.u_macro                        -> u_corr_ctrl.look_rdata_q[68]$_DFF_P_
   0.400  u_look3.u_macro                        -> u_corr_ctrl.look_rdata_q[112]$_DFF_P_

   hold, fast_1p32V_m40C
   0.095  u_ifft.s1_drain_frame[2]$_DFFE_PP_     -> u_spec_in.sample_range[2]$_DFFE_PP_
   0.096  u_corr_window.window_taps[253]$_DFF_P_ -> u_corr_ctrl.ref_pipe_pos[24]$_DFF_P_
   0.097  u_ifft.s1_drain_frame[6]$_DFFE_PP_     -> u_spec_in.sample_look[1]$_DFFE_PP_
   0.098  u_corr_window.window_taps[245]$_DFF_P_ -> u_corr_ctrl.bcast_row_mask[6]$_DFF_PN0_
   0.101  u_corr_window.window_taps[724]$_DFF_P_ -> u_corr_ctrl.win_pipe_look[0]$_DFF_P_

The setup paths are the look memories' read paths (SVE Engine
Specification, section 11): the SRAM read setup is the block's tightest
margin.

6 The project's own checks
==========================

.. code-block:: text

   scan-shift PASS: 8 chains, 5661 flops, 3282 shift cycles
   reset-xcheck PASS: control outputs known after reset
   spread 1.041 ns, limit 1.2 ns
   STAGE BALANCE PASS
   clk_core   slow        5516     2.385     2.653     2.791     0.406
   CLOCK REPORT PASS
   clk_core   fast        5516     1.031     1.167     1.253     0.222
   CLOCK REPORT PASS
   SRAM HOLD PASS: 392 write pins timed at the slow corner, worst hold 0.310 ns on u_look1.u_macro/A_BM[0]
   SRAM HOLD PASS: 392 write pins timed at the fast corner, worst hold 0.104 ns on u_look3.u_macro/A_DIN[0]
   floorplan and scan targets met
   PASS  slow: 478 Liberty arcs within 10 ps of the block (largest -3.6 ps, clock_to_output rec_data[53] rise clk_core)
   PASS  fast: 478 Liberty arcs within 10 ps of the block (largest -1.0 ps, clock_to_output rec_data[53] rise clk_core)
   check-views: PASS (0 failed)

7 Latencies on RTL and netlist
==============================

Both latencies are cycle-exact on the RTL and on the routed netlist. The
bench lines of the sign-off run:

.. code-block:: text

   bench (RTL), latency:        FIGURE pixel_latency_cycles 36
                                FIGURE record_latency_cycles 12414
   bench (RTL), workload:       FIGURE chip_interval_cycles 12288
   gatesim (final netlist),
   latency, 4 initializations:  FIGURE pixel_latency_cycles 36
                                FIGURE record_latency_cycles 12414
   gatesim (synthesized and
   final netlists), workload,
   4 initializations each:      FIGURE chip_interval_cycles 12288
