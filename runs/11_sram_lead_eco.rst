===============================================
Run 11: ECO stage with the SRAM clock lead (R9)
===============================================

Run 10 left one miss among the project's own checks: the clock report found
u_surf clocked only 0.35 ns ahead of the mean register arrival at the slow
corner, against the specification's "about 0.7 ns" (section 11, Memories;
taken as 0.5 to 0.9 ns). The clock hook of the flow bypasses six delay
buffers on each macro branch, and u_surf, at the east end of the tree, keeps
more of them in series (13 on its branch in run 10).

1 Change
========

The ECO stage now measures each macro's lead before its repairs and
bypasses further delay buffers that drive nothing but macros, at about
0.1 ns each at the slow corner, until the lead reaches 0.65 ns or the branch
has none left:

.. code-block:: text

   ECO: u_look0.u_macro leads by 0.506 ns, 0 of 2 delay buffers to bypass
   ECO: u_look1.u_macro leads by 0.506 ns, 0 of 2 delay buffers to bypass
   ECO: u_look2.u_macro leads by 0.526 ns, 0 of 2 delay buffers to bypass
   ECO: u_look3.u_macro leads by 0.525 ns, 0 of 2 delay buffers to bypass
   ECO: u_surf.u_macro leads by 0.371 ns, 3 of 3 delay buffers to bypass
   ECO: 3 macro delay buffers bypassed

The look memories have no such buffer left next to them, so they stay at
0.50 to 0.53 ns. The rest of the ECO stage was as in run 10, from the same
routed block (the flow stages were not rerun): 103 hold buffers, 230 cells
upsized and 87 pin swaps in the balancing repair, a full route with 0
violations, and +0.243 ns setup and +0.058 ns hold in the ECO's own
extraction at nominal RC.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL sve (not signed off): 25 passed; failed: slack, electrical;
   open: goals

The run was made with --record, and runs/signoff.csv holds its figures.
Setup, hold, slew, capacitance and fanout were met in both modes at every
corner: setup +0.198 ns at the slow corner, hold +0.257 ns slow, +0.138 ns
typical and +0.062 ns fast. As in run 10, slack and electrical failed only on
the stale pending rows of runs 06 and 09 ("nothing fails under the pending
row: remove the row"), which this commit drops. The clocks check passed. DRC
passed after 3,611 s (density not checked), and LVS, antennas, IR drop
(0.081%, 0.97 mV), gate-level simulation, equivalence, crossings, coverage
(99.9% of lines, 99.2% of branches) and mutants (93.3%, 85.0% in control)
passed. Power in the workload was 50.8 mW. The two cycle goals stay open.

The same database was then judged again by a whole sign-off run with the
pending list without those rows (only the two goal rows), without --record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 4654 s
   OPEN  goals        2 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN sve (not signed off): 28 passed; open: goals; not applicable:
   lock, frozen, rebuilt, levels, faults

3 The project's own checks
==========================

.. code-block:: text

   spread 1.152 ns, limit 1.2 ns
   STAGE BALANCE PASS
   clock      corner registers  min (ns) mean (ns)  max (ns) skew (ns)
   clk_core   slow        5516     2.421     2.603     2.788     0.367
   u_look0.u_macro/A_CLK        arrival  2.098 ns, lead  0.506 ns
   u_look2.u_macro/A_CLK        arrival  2.072 ns, lead  0.532 ns
   u_surf.u_macro/A_CLK         arrival  1.947 ns, lead  0.657 ns
   CLOCK REPORT PASS
   clk_core   fast        5516     1.094     1.199     1.332     0.237
   CLOCK REPORT PASS
   scan-shift PASS: 8 chains, 5661 flops, 3282 shift cycles (105 s)
   reset-xcheck PASS: control outputs known after reset (1 s)
   floorplan and scan targets met

The clock report was seen to fail on a bad input: with CLOCK_SKEW_LIMIT=0.1
it printed "clk_core skew 0.367 ns over 0.10 ns" and CLOCK REPORT FAIL, and
on the database of run 10 it failed on u_surf's lead of 0.353 ns.

Hold on the SRAM write pins (make sram-hold, from the flow's own final
extraction of this block):

.. code-block:: text

   slow  worst A_DIN   0.235 ns  u_look1.u_macro/A_DIN[15]
         worst A_BM    0.274 ns  u_look0.u_macro/A_BM[22]
         worst A_ADDR  0.404 ns  u_look1.u_macro/A_ADDR[2]
   fast  worst A_DIN   0.111 ns  u_look3.u_macro/A_DIN[0]
         worst A_BM    0.139 ns  u_look0.u_macro/A_BM[22]
         worst A_ADDR  0.164 ns  u_look1.u_macro/A_ADDR[2]

The hand-off views (make views) were written from this block: both Liberty
views in a session each (the fast view's delays are the fast corner's), the
LEF, GDS, netlist, SPEF, SDC files, pin order (220 pins) and model.
doc/images/sve_routed.png is this block, from make routed-picture.
