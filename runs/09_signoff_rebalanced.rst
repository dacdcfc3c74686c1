===================================================
Run 09: Full sign-off of the rebalanced RTL, no ECO
===================================================

The routed block of run 07 (rebalanced RTL of commit fb874ef, flow of commit
b19cfe8, unchanged up to commit e9e2a34) was finished to GDS and the whole
sign-off command was run on it in both modes at the slow, typical and fast
corners, with --record. No ECO was applied. This is the first full sign-off
of the RTL that is now frozen.

1 Result
========

.. code-block:: text

   SIGNOFF FAIL sve (not signed off): 24 passed; failed: slack, clocks;
   open: electrical, goals

Timing met at every corner in both modes: setup +0.302 ns at the slow corner,
hold +0.053 ns slow, +0.041 ns typical and +0.023 ns fast. The slack check
failed only because the pending rows for the setup and hold misses of run 06
no longer matched anything ("nothing fails under the pending row: remove the
row"). DRC passed after 4,550 s (density not checked), and LVS, antennas, IR
drop (0.077%, 0.92 mV), gate-level simulation, equivalence, crossings,
coverage (99.9% of lines, 99.2% of branches) and mutants (93.3%, 85.0% in
control) passed. Power in the workload was 51.0 mW.

Two misses were left:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_look3.u_macro/B_DOUT[18]
        85.77 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 182.93 ps (at most 150),
        u_record_out.rec_data[52]$_DFFE_PN0P_/CLK; 2 of 5661 pins over

2 Diagnosis
===========

- The clock tree builder hung two record registers (rec_data[52] and
  rec_data[67]) on a level-5 tree net, clknet_5_24_0, about 450 um from its
  buffer, so their clock pins saw 183 ps of slew at the typical corner. Every
  other register sits on a leaf net.
- One SRAM read net (u_look3 B_DOUT[18]) drives 86 fF at the slow corner
  against the macro's 64 fF. The flow's load repair works on estimated
  parasitics, which came out below sign-off's extraction on this net.
- The record-port capacitance misses of run 06 did not recur, but the cause
  (output buffers placed over 1 mm from their pins, found on this database
  too: rec_data[51] 1,231 um) was still there.

All three are mended in run 10: output buffers beside their pins, load repair
with a 15% margin, and an ECO stage that buffers clock sinks on trunk nets.
