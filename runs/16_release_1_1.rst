=========================================================
Run 16: release 1.1
=========================================================

The build of run 15 with one change in the ECO stage: the SRAM clock lead
is now set from both clock pins of each macro. Built by make signoff from a
fresh clone of commit 7843aff with an empty build folder and the locked
limits present, then make release on the same build (section 1 gives the
one step between them). Thread count 8 in every flow stage. The routed
block, the views and every figure below come from that one build.

1 How the run was made
======================

Run 15 failed the clock report: the B_CLK pin of u_look3 led the mean
register clock by 0.448 ns at the slow corner, below the 0.5 ns bound of
the SRAM clock lead (R9). Its ECO stage set the lead from each macro's
A_CLK pin alone, and u_look3's B_CLK hangs on a branch of its own below
the chain that the two pins share. Commit 7843aff changes flow/eco.tcl
only, an input of the ECO stage alone:

- it measures the lead of both clock pins of every macro, ten pins in all,
  and stops with an error if it finds another count;
- it walks each pin's branch up to the clock root and keeps the delay
  buffers whose output net serves nothing but macros and delay buffers;
- it takes the least leading pin first and bypasses buffers of its branch,
  each worth about 0.1 ns at the slow corner, until the pin leads by
  0.65 ns; a buffer that serves several pins counts for each of them, and
  none is taken that would move any pin it serves past 0.85 ns.

The commands, in a fresh clone of commit 7843aff with the locked limits
copied in and build/ an empty folder:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 12"
   make release

make signoff built the flow, the ECO stage and the views, and its sign-off
run with --record failed on one item only:

.. code-block:: text

   FAIL  faults       8 of 9 items passed, 312 s
           fail pending/register_on_clock_root: nothing fails under the pending row sve:faults:register_on_clock_root: remove the row
   SIGNOFF FAIL sve (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The clock-report fault had its passing baseline again, and the two rows
that run 15 had left in signoff/pending (the lead miss and that fault) were
stale. Every other check passed, DRC with 0 markers in 4,202 s, and so did
every own check that make signoff ran after it. Commit 1064c13 empties
signoff/pending and changes no other file. The clone was moved to it, and
the sign-off run with --record, the project's own checks and make release
were run again on the same build, by the commands that make signoff and make
release run; no flow stage or view was built again, since none has
signoff/pending among its inputs.

The stages before the ECO stage have the same inputs as in run 15. The
run 15 build no longer exists, so its databases were not compared; the
stage spread of the routed block before the ECO stage is 1.000 ns in both
runs. The views build
wrote a LEF and pin order view equal byte for byte to the committed
views/sve.lef and views/sve_pins.csv, and the rebuilt check passed.

2 SRAM clock lead
=================

The ECO stage's lines (build/flow/eco/eco.log):

.. code-block:: text

   ECO: u_look0.u_macro/A_CLK leads by 0.564 ns, 11 delay buffers on its branch, 1 bypassed, about 0.664 ns expected
   ECO: u_look0.u_macro/B_CLK leads by 0.563 ns, 11 delay buffers on its branch, 1 bypassed, about 0.663 ns expected
   ECO: u_look1.u_macro/A_CLK leads by 0.565 ns, 11 delay buffers on its branch, 1 bypassed, about 0.665 ns expected
   ECO: u_look1.u_macro/B_CLK leads by 0.566 ns, 11 delay buffers on its branch, 1 bypassed, about 0.666 ns expected
   ECO: u_look2.u_macro/A_CLK leads by 0.585 ns, 10 delay buffers on its branch, 1 bypassed, about 0.685 ns expected
   ECO: u_look2.u_macro/B_CLK leads by 0.584 ns, 10 delay buffers on its branch, 1 bypassed, about 0.684 ns expected
   ECO: u_look3.u_macro/A_CLK leads by 0.581 ns, 10 delay buffers on its branch, 1 bypassed, about 0.681 ns expected
   ECO: u_look3.u_macro/B_CLK leads by 0.453 ns, 11 delay buffers on its branch, 2 bypassed, about 0.653 ns expected
   ECO: u_surf.u_macro/A_CLK leads by 0.421 ns, 12 delay buffers on its branch, 3 bypassed, about 0.721 ns expected
   ECO: u_surf.u_macro/B_CLK leads by 0.421 ns, 12 delay buffers on its branch, 3 bypassed, about 0.721 ns expected
   ECO: 6 macro delay buffers bypassed

The leads are read on the ECO stage's own extraction before any repair.
Six buffers were bypassed: three on u_surf's branch, one on u_look3's
B_CLK branch alone, and two on chains shared by several look pins. After
the ECO stage, make clock-report on the SPEF views reads both pins of each
macro at the same arrival:

=======  ==============  ==============  ==============
Macro    Lead slow (ns)  Lead fast (ns)  Run 15, slow
=======  ==============  ==============  ==============
u_look0  0.661           0.289           0.566
u_look1  0.671           0.296           0.577
u_look2  0.685           0.300           0.585
u_look3  0.685           0.300           0.448
u_surf   0.730           0.332           0.731
=======  ==============  ==============  ==============

Each lead is the smaller of the macro's two pins. The read paths gained
with the lead: the worst SRAM read setup at the slow corner rose from
0.353 to 0.534 ns. Write-pin hold at the fast corner fell from 0.123 to
0.115 ns (u_look1 A_ADDR[2]) and was repaired at both corners.

3 Sign-off
==========

The sign-off run with --record on the build, after signoff/pending was
emptied (DRC took 4,545 s):

.. code-block:: text

   signoff run signoff/sve.toml --record -j 12
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 99 s
   PASS  slack        39 of 39 items passed, 101 s
   PASS  lvs          10 of 10 items passed, 553 s
   PASS  drc          3 of 3 items passed, 4545 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 309 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sve: 31 passed; not applicable: frozen, levels, record

Every other check printed PASS as well (design, size, structure, bench,
crossings, antenna, placement, equiv, parasitics, corners, coverage, grid,
macros, constrained, clocks, exceptions, sdc, gatesim, power, routing,
mutants, rtl, ir). The planted fault register_on_clock_root, which runs
make clock-report, now fails as it should. runs/signoff.csv holds this
run's figures: setup +0.534 ns, hold +0.086 ns, cell area 937,412 um^2,
wire length 2,318,580 um and 51.0 mW in the workload.

make release on the same build, after the run above had written
runs/signoff.csv, then printed:

.. code-block:: text

   signoff run signoff/sve.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 699 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 347 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sve: 32 passed; not applicable: frozen, levels

Every other check printed PASS as in the run above. CI (.ci/run with an
empty home folder, 3 threads) passed on commit 57398ca in 13 min 52 s.

4 Against runs 13 and 15
========================

The main figures of release 1.0 (run 13), the release 1.1 candidate (run
15) and release 1.1 (run 16) are listed below. Timing is sign-off's
(functional mode), the stage spread is make stage-balance, the port slack
is make port-slacks on the final block, and the SRAM figures are make
sram-hold and make clock-report.

========================================  ==========  ==========  ==========
Figure                                    Run 13      Run 15      Run 16
========================================  ==========  ==========  ==========
Setup, slow (ns)                          +0.322      +0.353      +0.534
Hold, fast (ns)                           +0.095      +0.084      +0.086
Hold, typical (ns)                        +0.174      +0.176      +0.179
Hold, slow (ns)                           +0.292      +0.275      +0.271
Stage spread (ns)                         1.041       0.964       0.831
Stage spread before the ECO stage (ns)    1.605       1.000       1.000
rec_ready setup, slow (ns)                0.544       1.165       1.194
Least SRAM clock lead, slow (ns)          -           0.448       0.661
SRAM read setup, slow (ns)                +0.322      +0.353      +0.534
SRAM write hold, fast (ns)                +0.104      +0.123      +0.115
Cells in the routed block                 62,430      64,231      64,231
Cell area (um^2)                          916,424     937,553     937,412
Wire length (um)                          2,337,170   2,318,630   2,318,580
Static IR drop, VDD                       0.095%      0.067%      0.067%
Router violations after the ECO stage     0           0           0
Power in the workload (mW)                51.0        51.0        51.0
========================================  ==========  ==========  ==========

Cell counts and area are scripts/cell_census.py on the final block (run
13's area is sign-off's figure); the wire length is sign-off's figure in
runs/signoff.csv of each run, to the six digits that the file keeps. Runs
15 and 16 hold the 1,845 spare cells. Setup gained 0.18 ns because the
worst paths are the look memories' read paths, which gain with the lead;
the worst is now u_look2's (section 7).

5 Port slacks against run 13
============================

make port-slacks on the final block, functional mode, setup and hold at the
slow corner:

==============================  ==========  ==========  ==========  ==========
Ports                           Setup,      Setup,      Hold,       Hold,
                                run 13      run 16      run 13      run 16
==============================  ==========  ==========  ==========  ==========
spec_valid, spec_sop,           1.160       0.874       0.616       0.575
spec_data
spec_ready                      1.325       1.717       1.149       0.819
rec_ready                       0.544       1.194       1.518       0.964
rec_valid, rec_data             2.826       2.331       0.657       0.785
apb_* inputs                    5.718       5.368       0.576       0.581
apb_prdata, apb_pready,         8.950       8.930       0.509       0.512
apb_pslverr
scan_in                         3.244       3.484       0.551       0.681
scan_out                        4.000       3.905       0.659       0.689
==============================  ==========  ==========  ==========  ==========

The losses over 0.2 ns are those of run 15 (its section 4 reads each path),
within 0.06 ns. The spectrum inputs lost 0.286 ns of setup (0.233 ns in run
15): the worst path is now spec_data[18] to u_spec_in.port_data[18], and
like spec_data[1] in run 15 it carries a hold delay cell
(sg13g2_dlygate4sd3_1, 0.612 ns at the slow corner) ahead of its input
buffer, which drives 99 fF to the port register (0.550 ns). The fast
corner keeps 0.183 ns of hold on these pins, so the delay cell stays. The
record outputs (-0.495 ns setup, rec_data[61] round u_surf), the APB inputs
(-0.350 ns setup, apb_paddr[0] through the read decode), and the hold of
spec_ready (-0.330 ns) and rec_ready (-0.554 ns) have the causes that run
15 gives; each keeps at least 0.575 ns of slack.

6 Pin plan and spare cells
==========================

The pin plan and the spare cells are those of run 15; their stages have the
same inputs. The committed LEF and pin order equal this build's, and the
floorplan check on the placed block printed, among its lines:

.. code-block:: text

   PASS  5661 of 5661 scan flops on a chain
   PASS  123 spare groups
   PASS  every spare group holds the mix (0 differ)
   PASS  spare cells FIRM or LOCKED (0 not)
   PASS  every spare input on a spare tie (0 not)
   PASS  spare group within 103.2 um of every cell, 54.9 um mean (limit 105)
   floorplan and scan targets met

Spare cells take 21,871 um^2, 2.66% of the other cells' 821,232 um^2 on the
placed block and 2.39% of 915,541 um^2 on the routed block.

7 Worst paths
=============

Sign-off's five worst setup paths at the slow corner and five worst hold
paths at the fast and slow corners (functional mode; shift mode gives the
same hold paths and slacks, and its worst setup is +3.902 ns, rst_core_n to
the status registers):

.. code-block:: text

   setup, slow_1p08V_125C
   +0.534  u_look2.u_macro -> u_corr_ctrl.look_rdata_q[68]$_DFF_P_
   +0.580  u_look2.u_macro -> u_corr_ctrl.look_rdata_q[70]$_DFF_P_
   +0.599  u_look3.u_macro -> u_corr_ctrl.look_rdata_q[118]$_DFF_P_
   +0.608  u_look3.u_macro -> u_corr_ctrl.look_rdata_q[119]$_DFF_P_
   +0.610  u_spec_in.port_valid$_DFF_PN0_ -> u_spec_in.ctx_committed[1]$_DFF_PN0_

   hold, fast_1p32V_m40C
   +0.086  u_peak.result_range[5]$_DFFE_PP_         -> u_lsq.status_range2[5]$_DFFE_PN0P_
   +0.096  u_peak.result_contrast[15]$_SDFFCE_PP0P_ -> u_lsq.fit_quality[15]$_DFFE_PP_
   +0.097  u_peak.result_azimuth[6]$_DFFE_PP_       -> u_lsq.fit_sum[12]$_DFFE_PP_
   +0.100  u_peak.result_contrast[2]$_SDFFCE_PP0P_  -> u_lsq.hold_quality[2]$_DFFE_PP_
   +0.101  u_peak.result_contrast[6]$_SDFFCE_PP0P_  -> u_lsq.hold_quality[6]$_DFFE_PP_

   hold, slow_1p08V_125C
   +0.271  u_lsq.hold_range1[4]$_DFFE_PP_         -> u_status_core.snapshot_range0[4]$_DFFE_PN0P_
   +0.278  u_lsq.hold_range0[3]$_DFFE_PP_         -> u_status_core.snapshot_range2[5]$_DFFE_PN0P_
   +0.286  u_lsq.status_range2[2]$_DFFE_PN0P_     -> u_status_core.snapshot_range2[9]$_DFFE_PN0P_
   +0.288  u_lsq.status_range1[2]$_DFFE_PN0P_     -> u_status_core.snapshot_busy$_DFFE_PN0P_
   +0.289  u_lsq.lsq_s3_cross_high[3]$_DFF_P_     -> u_record_out.skid_data[33]$_DFFE_PP_

The setup paths are still the look memories' read paths, 0.18 ns better
than in run 15, and the first register-to-register path follows at
+0.610 ns.

The routed block after the ECO stage, from make routed-picture, is
doc/images/sve_routed.png.

8 The project's own checks
==========================

.. code-block:: text

   scan-shift PASS: 8 chains, 5661 flops, 3282 shift cycles (174 s)
   reset-xcheck PASS: control outputs known after reset (1 s)
   spread 0.831 ns, limit 1.2 ns
   STAGE BALANCE PASS
   clk_core   slow        5516     2.476     2.692     2.895     0.419
   u_look3.u_macro/B_CLK        arrival  2.007 ns, lead  0.685 ns
   CLOCK REPORT PASS
   clk_core   fast        5516     1.087     1.183     1.301     0.214
   u_look3.u_macro/B_CLK        arrival  0.883 ns, lead  0.300 ns
   CLOCK REPORT PASS
   SRAM HOLD PASS: 392 write pins timed at the slow corner, worst hold 0.296 ns on u_look1.u_macro/A_ADDR[2]
   SRAM HOLD PASS: 392 write pins timed at the fast corner, worst hold 0.115 ns on u_look1.u_macro/A_ADDR[2]
   floorplan and scan targets met
   PASS  sve_slow.lib: 478 Liberty arcs within 10 ps of the block in func at slow (largest -4.3 ps, clock_to_output rec_data[13] rise clk_core)
   PASS  sve_shift_fast_early.lib: 486 Liberty arcs within 10 ps of the block in shift at fast (largest -1.1 ps, clock_to_output_early rec_data[13] rise clk_core)
   check-views: PASS (0 failed)

Every own check passed on the block that sign-off passed, the same lines
as after the first sign-off run. The clock report's columns are clock,
corner, registers, and the minimum, mean and maximum insertion delay and
skew in ns; the leads of all ten SRAM clock pins are listed in section 2.
make port-slacks ran as well (section 5).

9 Not run or not checked
========================

- DRC density is not checked (no metal fill).
- The early views' clock-to-output tables take the early derate of 0.95 on
  the whole arrival; the setup and hold arcs and the late tables carry no
  derate.
- The ECO stage does not measure the SRAM clock lead again after its
  bypasses; the clock report on the final block judges it.
