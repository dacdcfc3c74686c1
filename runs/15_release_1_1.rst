=========================================================
Run 15: release 1.1, fixed pin plan, spare cells, views
=========================================================

Release 1.0 (run 13) with three changes to the layout and the views: every
signal pin at a fixed place computed from the floorplan (SVE Engine
Specification, section 12.3), 123 groups of spare cells placed after global
placement and fixed before the clock tree (section 12.5), and Liberty views
of the shift mode and early clock-to-output views for hold (SVE Engine
Integration Notes, section 10). The RTL and the locked limits are
unchanged. Thread count 8 in every flow stage.

1 How the run was made
======================

A trial build came first. It started from a copy of run 13's build folder,
so that only the stages from placement on ran again, with the pins and
spares of commit fa88ed4. Its routed DEF before the ECO stage was later
found byte for byte equal to that of the clean build below. Its LEF and pin
order view were committed (views/sve.lef, views/sve_pins.csv) and named
under [[rebuilt]] in the sign-off configuration (commit 6cee6c1). Its
sign-off run, stopped before DRC, failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 338 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_record_out.rec_data[49]$_DFFE_PN0P_/Q 311.3 fF (at most 300)

That record register bit stands west of u_surf, at (1,040, 711) um, and its
output runs round the macro to its pin beside it. The ECO stage had read
0.25 pF on that net before its full re-route, under the 0.255 pF that its
15% load margin allows, and the re-route made it 0.31 pF. The ECO stage now
keeps 25% in hand (commit 594d9f0).

The clean build was made from a fresh clone of commit 6cee6c1 with an empty
build folder and the locked limits present, by make signoff
NUM_CORES=8 SIGNOFF_FLAGS="--record -j 12". It was stopped in its ECO stage
once the trial had shown the fault above. The clone was then moved on to
commit 594d9f0, which changes flow/eco.tcl alone, an input of the ECO stage
only. make eco views reran the ECO stage and the views, the keys of every
earlier stage being unchanged, and the sign-off run with --record, the
project's own checks and make release followed on that build, by the same
commands that make signoff and make release run. Every stage of the block
was thus built from the files of commit 594d9f0. The committed LEF and pin
order equal the ones this build wrote, which the rebuilt check confirms.

2 Sign-off
==========

The sign-off run with --record on the build of commit 594d9f0 (DRC took
4,671 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 4671 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   ERROR faults       7 of 8 items passed, 311 s
           error register_on_clock_root: the command fails without the fault: make: *** [Makefile:303: clock-report] Error 1
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sve (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

Every other check passed. The planted fault register_on_clock_root runs
make clock-report, which fails on the unchanged block (section 7), so the
fault has no passing baseline. Both rows stand in signoff/pending. make
release was not run. runs/signoff.csv holds this run's figures. CI
(.ci/run with an empty home folder, 3 threads) passed on commit 1f2e3fa,
which carries the same flow.

3 Against run 13
================

The main figures of the two releases are listed below. Timing is sign-off's
(functional mode unless named), the stage spread is make stage-balance, and
the port slacks are make port-slacks on the final block (setup at the slow
corner, hold at the fast corner).

========================================  ============  ============
Figure                                    Run 13        Run 15
========================================  ============  ============
Setup, slow, functional (ns)              +0.322        +0.353
Hold, fast (ns)                           +0.095        +0.084
Hold, typical (ns)                        +0.174        +0.176
Hold, slow (ns)                           +0.292        +0.275
Stage spread (ns)                         1.041         0.964
Stage spread before the ECO stage (ns)    1.605         1.000
rec_ready setup, the tightest port (ns)   0.544         1.165
SRAM read setup, slow (ns)                +0.322        +0.353
SRAM write hold, fast (ns)                +0.104        +0.123
Cells in the routed block                 62,430        64,231
Cell area (um^2)                          916,424       937,553
Static IR drop, VDD                       0.095%        0.067%
Router violations after the ECO stage     0             0
Power in the workload (mW)                51.0          51.0
========================================  ============  ============

Cell counts and area are scripts/cell_census.py on the final block (run
13's area is sign-off's figure). The run 15 cells hold the 1,845 spare
cells.

4 Pin plan
==========

Before the full build, the new pin plan was placed and its clock tree
built, and the port slacks of that block were compared with run 13's at the
same stage (make port-slacks with placement estimates, functional mode).
The first plan ended the record pins below u_surf's keep-out. A review of
the plans (SVE Engine Design Review, section 2) found that the record logic
sat beside and above the macro, and the record pins were centred on u_surf
instead (T6). The final block's port slacks, against run 13's, are listed
below.

==============================  ==========  ==========  ==========  ==========
Ports                           Setup,      Setup,      Hold,       Hold,
                                run 13      run 15      run 13      run 15
                                (ns, slow)  (ns, slow)  (ns, slow)  (ns, slow)
==============================  ==========  ==========  ==========  ==========
spec_valid, spec_sop,           1.160       0.927       0.616       0.577
spec_data
spec_ready                      1.325       1.730       1.149       0.807
rec_ready                       0.544       1.165       1.518       0.952
rec_valid, rec_data             2.826       2.316       0.657       0.786
apb_* inputs                    5.718       5.384       0.576       0.577
apb_prdata, apb_pready,         8.950       8.930       0.509       0.511
apb_pslverr
scan_in                         3.244       3.506       0.551       0.675
scan_out                        4.000       3.854       0.659       0.694
==============================  ==========  ==========  ==========  ==========

rec_ready, the tightest port of release 1.0, gained 0.621 ns, because its
pin now stands beside the record control logic. The paths that lost more
than 0.2 ns were read on the final block:

- spec_data (-0.233 ns setup): the worst path, spec_data[1] to
  u_spec_in.port_data[1], carries a hold delay cell (sg13g2_dlygate4sd3_1,
  0.63 ns at the slow corner) that hold repair added once the pins moved
  next to the port register.
- spec_ready (-0.342 ns hold): the flop now stands near its pin and drives
  it through two buffers, so the output arrives earlier. Its setup gained
  0.405 ns.
- rec_ready (-0.566 ns hold): the pin now reaches u_record_out.rec_valid
  through four gates on short wires. 0.952 ns of hold remains.
- rec_valid, rec_data (-0.510 ns setup): some bits of the record register
  stand west of u_surf, and their outputs run round the macro. The worst,
  rec_data[61], drives 0.27 pF through a wire buffer of 1.29 ns. 2.316 ns of
  setup remains.
- apb_* inputs (-0.334 ns setup): the address pins now stand at the west
  end of the APB group, and the worst path runs from apb_paddr[0] through
  ten levels of read decode to apb_prdata[16]. 5.384 ns remains of a 10 ns
  budget.

The block routed with the pins two tracks apart on every edge: 0 violations
after detailed routing, 0 antenna violations, and sign-off's routing,
antenna and DRC checks passed.

5 Spare cells
=============

The spare script placed 123 groups on a staggered grid of 166 x 141 um
(3_3_place_gp.log). The floorplan check on the placed block:

.. code-block:: text

   PASS  5661 of 5661 scan flops on a chain
   PASS  spare cells FIRM or LOCKED (0 not)
   PASS  spare group within 103.2 um of every cell, 54.9 um mean (limit 105)
   floorplan and scan targets met

Spare cells take 21,871 um^2, 2.39% of the other cells' 915,682 um^2 in the
routed block (scripts/cell_census.py). Sign-off passed structure,
equivalence, LVS, placement and power with the spares and needed no entry
for them.

Both chain checks were shown to fail on a spare flop put to use: with
spare_g000_flop_0/D moved onto a real net in a copy of the placed block,
check_floorplan.py printed "FAIL  5661 of 5662 scan flops on a chain" and
"FAIL  every spare input on a spare tie (1 not: spare_g000_flop_0/D)", and
scan_shift.py on that block's netlist printed "1 of 5662 scan flops are on
no chain" and "scan-shift FAIL". A spare flop that keeps its tie is left out
of both.

6 Worst paths
=============

Sign-off's five worst setup paths at the slow corner (both modes) and five
worst hold paths at the fast and slow corners (functional mode; shift mode
gives the same paths and slacks):

.. code-block:: text

   setup, slow_1p08V_125C
   +0.353  u_look3.u_macro -> u_corr_ctrl.look_rdata_q[118]$_DFF_P_
   +0.410  u_look3.u_macro -> u_corr_ctrl.look_rdata_q[119]$_DFF_P_
   +0.459  u_look2.u_macro -> u_corr_ctrl.look_rdata_q[68]$_DFF_P_
   +0.509  u_look2.u_macro -> u_corr_ctrl.look_rdata_q[70]$_DFF_P_
   +0.535  u_look3.u_macro -> u_corr_ctrl.look_rdata_q[114]$_DFF_P_

   hold, fast_1p32V_m40C
   +0.084  u_peak.result_range[5]$_DFFE_PP_         -> u_lsq.status_range2[5]$_DFFE_PN0P_
   +0.093  u_peak.result_azimuth[6]$_DFFE_PP_       -> u_lsq.fit_sum[12]$_DFFE_PP_
   +0.095  u_peak.result_contrast[15]$_SDFFCE_PP0P_ -> u_lsq.fit_quality[15]$_DFFE_PP_
   +0.098  u_peak.result_contrast[6]$_SDFFCE_PP0P_  -> u_lsq.hold_quality[6]$_DFFE_PP_
   +0.099  u_peak.result_contrast[2]$_SDFFCE_PP0P_  -> u_lsq.hold_quality[2]$_DFFE_PP_

   hold, slow_1p08V_125C
   +0.275  u_lsq.hold_range1[4]$_DFFE_PP_      -> u_status_core.snapshot_range0[4]$_DFFE_PN0P_
   +0.285  u_lsq.hold_range0[3]$_DFFE_PP_      -> u_status_core.snapshot_range2[5]$_DFFE_PN0P_
   +0.289  u_lsq.status_range2[2]$_DFFE_PN0P_  -> u_status_core.snapshot_range2[9]$_DFFE_PN0P_
   +0.290  u_lsq.status_range1[2]$_DFFE_PN0P_  -> u_status_core.snapshot_busy$_DFFE_PN0P_
   +0.294  u_lsq.lsq_s2_along[11]$_SDFF_PN1_   -> u_corr_ctrl.ref_pipe_pos[7]$_DFF_P_

The setup paths are still the look memories' read paths.

7 The project's own checks
==========================

.. code-block:: text

   scan-shift PASS: 8 chains, 5661 flops, 3282 shift cycles (202 s)
   reset-xcheck PASS: control outputs known after reset (1 s)
   spread 0.964 ns, limit 1.2 ns
   STAGE BALANCE PASS
   clk_core   slow        5516     2.478     2.696     2.897     0.420
   u_look3.u_macro/A_CLK        arrival  2.117 ns, lead  0.579 ns
   u_look3.u_macro/B_CLK        arrival  2.248 ns, lead  0.448 ns
     lead outside 0.50 to 0.90 ns
   CLOCK REPORT FAIL
   clk_core   fast        5516     1.091     1.187     1.302     0.211
   CLOCK REPORT PASS
   SRAM HOLD PASS: 392 write pins timed at the slow corner, worst hold 0.313 ns on u_look2.u_macro/A_BM[7]
   SRAM HOLD PASS: 392 write pins timed at the fast corner, worst hold 0.123 ns on u_look2.u_macro/A_BM[7]
   floorplan and scan targets met
   PASS  sve_slow.lib: 478 Liberty arcs within 10 ps of the block in func at slow (largest -4.1 ps, clock_to_output rec_data[60] rise clk_core)
   PASS  sve_shift_fast_early.lib: 486 Liberty arcs within 10 ps of the block in shift at fast (largest -1.0 ps, clock_to_output_early rec_data[60] rise clk_core)
   check-views: PASS (0 failed)

The clock report fails. u_look3's B_CLK pin, which clocks its read port,
leads the mean register arrival by 0.448 ns at the slow corner, below the
0.5 ns bound of the SRAM lead (R9). The ECO stage sets the lead from each
macro's A_CLK pin alone (0.579 ns here), and the B_CLK branch of u_look3
arrives 0.13 ns after it. The read paths of u_look3 still keep 0.353 ns of
setup, above the 0.2 ns that the bound is meant to keep. The fix belongs in
the ECO stage, which must take the later of the two clock pins of each
macro, and it needs another ECO stage and sign-off run, which this run does
not have. The miss stands in signoff/pending (sram_clock_lead).

The stage spread of the routed block before the ECO stage was 1.000 ns in
this build (1.605 ns in run 13), within the 1.2 ns rule. The cause that run
14 found, registers of the west stages far from their logic, is not removed
by any change here, so a later build can miss the rule before the ECO stage
again.

8 Not run or not checked
========================

- DRC density is not checked (no metal fill).
- The trial build's sign-off was stopped before DRC, goals, faults and
  record; it served only to find faults before the clean build.
- The early views' clock-to-output tables take the early derate of 0.95 on
  the whole arrival; the setup and hold arcs and the late tables carry no
  derate.
- make release was not run on this build.
