===============================================
Run 05: First full sign-off on the routed block
===============================================

The first routed database (global routing of run 04, detailed routing in
582 s, converging from 1,507 violations to 0, then fill and GDS) was run
through the whole sign-off command in both modes at the slow, typical and
fast corners, with the RTL of commit e66c842 and the configuration of commit
ce4535b.

1 Results
=========

These checks passed: design, size, bench, antenna, equiv, placement, grid,
parasitics, corners, coverage, macros, constrained, exceptions, sdc, power,
routing, gatesim, rtl, ir, lvs and mutants. The DRC decks found nothing in the
decks that had finished when the second database replaced this one. The
failures were these.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.0039 ns (at least 0), u_lsq.hold_quality[1]$_DFFE_PP_/Q
        to u_lsq.hold_quality[4]$_DFFE_PP_/D; 136 of 11403 endpoints miss, by 108.8 ns in all
   fail hold/func/slow_1p08V_125C: -0.11186 ns (at least 0), u_corr_results.surf_wr_sum[19]$_DFF_P_/Q
        to u_surf.u_macro/A_DIN[19]; 8 of 11393 endpoints miss
   fail slew/func/slow_1p08V_125C: 28 pins over; worst _52122_/A 4.993 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 49 pins over; worst output6180/X 426.4 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 317.42 ps (at most 150), u_record_out.skid_data[48]$_DFFE_PP_/CLK
   fail unlisted/func: u_apb.ctrl_enable (pclk) to u_status_core.u_sync_enable.sync_stage1_reg (clk_core)
   fail constant_output: apb_prdata[29], apb_prdata[31]
   fail unread_input: apb_penable, apb_pwdata[31:1]

2 Diagnosis
===========

The worst setup path runs through single-fanout nets of 270 to 300 fF
between neighbouring gates of the line fit. Those gates stood above and below
u_surf, at x = 1,818 to 1,938 um, and the router took their nets round the
macro's west end (a repeater stood at x = 1,325 um), so a 380 um connection
became about 1.3 mm of wire. u_surf had been placed against the east core
edge, which left the estimator no room beside it and split it in two. The
slew and capacitance misses on the record port and in the estimator have the
same cause. Placement-estimated parasitics had shown +0.18 ns, because they
do not see the detour.

The hold misses at the surface memory's write pins are 0.11 ns, just beyond
the flow's 0.05 ns repair margin. The crossing was listed under the net name
ctrl_enable, which the netlist gives to the register u_apb.ctrl_enable. The
constant and unread pins follow from the register map and the APB rule.

3 Fix
=====

u_surf now stands 200 um from the east core edge, so the estimator and the
record port registers sit in one strip beside it. The flow keeps 0.15 ns of
hold margin. The crossing names the register, and the structure items are
listed under [[allow]] with their reasons. Run 06 gives the figures after the
fix.
