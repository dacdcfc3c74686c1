======================================
Run 04: Global routing at 14 lag units
======================================

Global routing of the clock-tree database of run 03, with the layer
adjustments of the flow (commit 8d3c763). It was judged on its own before
detailed routing, which starts only with no overflow and timing nearly met.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          183595         82925           45.17%             0 /  0 /  0
   Metal3          341238        143511           42.06%             0 /  0 /  0
   Metal4          446523         42931            9.61%             0 /  0 /  0
   Metal5          532731         53183            9.98%             0 /  0 /  0
   Total          1504087        322550           21.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3272724 um
   [INFO ANT-0002] Found 0 net violations.

The placer's estimate had flagged 16% of its tiles as overflowed, but the
router found room on every layer. Antenna repair took the violations from 58
to 0 in three rounds.

1 Timing
========

In sign-off's functional view (scan pins held, tree built, placement
parasitics) the database gave setup WNS +0.18 ns with TNS 0 and hold
+0.02 ns, the same as after the tree. The flow's own view reported
-2.94 ns over 4,643 endpoints before its repair and -0.30 ns after. That
view leaves scan_en free so that shift paths get hold repair, and it also
times scan_en from pclk with a 6 ns input delay into every clk_core flop
under the 8.333 ns crossing bound:

.. code-block:: text

   Startpoint: scan_en (input port clocked by pclk)
   Endpoint: u_record_out.skid_data[29]$_DFFE_PP_
             6.00    6.61 ^ input external delay
                    -0.30   slack (VIOLATED)

Sign-off holds scan_en at 0 in functional mode and times it against the
50 ns shift clocks in shift mode, so this path exists only in the flow. The
repair it caused added 54 buffers and upsized 387 cells. The input delay of
scan_en and scan_mode on pclk should be limited to the pclk flops in a later
revision of the constraints.
