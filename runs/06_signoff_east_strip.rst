=======================================================
Run 06: Full sign-off with the east strip beside u_surf
=======================================================

The flow was run from a clean build with u_surf 200 um from the east core
edge and 0.15 ns of hold margin (commit b19cfe8, RTL of commit e66c842), and
the whole sign-off command was run on the result in both modes at the slow,
typical and fast corners.

1 Flow
======

Global routing ended with no overflow on any layer (Metal2 44.8%, Metal3
42.7%) and 3.24 m of wire. Detailed routing took 568 s and converged from 30
violations to 0 after the antenna repair. The clock hook bypassed 25 delay
buffers on the macro branches.

2 Sign-off
==========

These checks passed: design, size, structure, bench, crossings, equiv, drc,
antenna, coverage, placement, parasitics, corners, grid, constrained, clocks,
exceptions, sdc, macros, gatesim, routing, power, mutants, rtl, ir and lvs.
The static drop was 0.06% on each rail (0.74 mV on VDD and VSS) against
2.5%, fed at the 234 and 243 points where the chip's TopMetal2 straps cross
the block's TopMetal1 straps. The power workload gives about 50.5 mW in all,
summed from the run's per-instance table. Two checks failed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.16951 ns (at least 0), u_spec_in.sample_bin[1]$_DFFE_PP_/Q
        to u_ifft.ifft_s1_re[14]$_DFFE_PP_/D; 7 of 11403 endpoints miss, by 0.7851 ns in all
   fail hold/func/fast_1p32V_m40C: -0.024438 ns (at least 0), spec_data[11]
        to u_spec_in.port_data[11]$_DFF_P_/D; 8 of 11393 endpoints miss, by 0.09468 ns in all
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst output6159/X 367.4 fF (at most 300)
   fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_look1.u_macro/B_DOUT[16] 67.71 fF (at most 64)

The table below compares the two routed databases.

==========================  ===========  ===========
Figure                      Run 05       Run 06
==========================  ===========  ===========
Setup WNS, slow corner      -3.004 ns    -0.170 ns
Setup endpoints missing     136          7
Hold WNS, worst corner      -0.112 ns    -0.024 ns
Slew misses, slow corner    28 pins      0
Capacitance misses, slow    49 pins      9 pins
Clock slew, typical         317 ps       within 150 ps
Checks failed               6            2
==========================  ===========  ===========

The project's own checks on this database: the floorplan check passed, the
scan shift passed through all eight chains of the final netlist (5,504 flops),
the four-state reset check passed, and the stage balance failed with a spread
of 2.92 ns.

Hold at the SRAM write pins (data, bit mask and address of port A), timed
with sign-off's extracted parasitics of this database, is met at both
corners. The worst endpoints are shown below.

.. code-block:: text

   slow_1p08V_125C                                  Required  Actual  Slack
   u_surf.u_macro/A_DIN[7]  (RM_IHPSG13_2P_512x32)    2.98    3.09    0.11 (MET)
   u_look2.u_macro/A_BM[7]  (RM_IHPSG13_2P_512x32)    2.95    3.09    0.14 (MET)
   u_look0.u_macro/A_BM[7]  (RM_IHPSG13_2P_512x32)    2.96    3.12    0.16 (MET)
   fast_1p32V_m40C
   u_surf.u_macro/A_DIN[7]  (RM_IHPSG13_2P_512x32)    1.29    1.34    0.05 (MET)
   u_look2.u_macro/A_BM[7]  (RM_IHPSG13_2P_512x32)    1.28    1.33    0.05 (MET)
   u_surf.u_macro/A_DIN[22] (RM_IHPSG13_2P_512x32)    1.31    1.37    0.07 (MET)

3 Diagnosis and next step
=========================

The setup misses sit in the IFFT's first stage, which the rebalanced RTL of
run 07 speeds up by about 0.7 ns at placement. The hold misses are input
ports of the spectrum interface, where the flow adds no delay, and the
capacitance misses are output buffers placed far from the record pins and one
SRAM read net. These are left for an ECO stage on the routed database of the
rebalanced RTL. DRC passed after 4,332 s, with density not checked, and the
run's figures are recorded in runs/signoff.csv. Its verdict was SIGNOFF FAIL
(25 passed, slack and electrical failed), since the pending list of its
commit did not yet hold these two misses.
