==========================================================
Run 26: release 2.3, one clean build from synthesis to GDS
==========================================================

Release 2.3 is release 2.2's RTL, outline, pins and interface, with an
antenna diode at every net that crosses an SRAM's edge (run 24 gives the
reason). Run 25 judged run 24's build with the ECO stage redone, and its
recorded sign-off run failed one planted fault, which was then mended; that
is not the sign-off that the requirements define. This run builds and judges
release 2.3 in one uninterrupted make signoff from a fresh clone.

1 How the run was made
======================

A fresh clone of commit 917fde1, with an empty build folder and the locked
files present, ran:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   make release

make signoff rebuilt the block from synthesis to the ECO stage at 8
threads, wrote the views, and ran sign-off with --record (12 cores), with
make antenna-strict beside it, then the own checks and reports. make
release followed on the same build with no step between. The clone started
at 01:43. make signoff ended at 06:20, after 4 hours 37 minutes, of which
sign-off's DRC item took 7,845 s, and make release at 06:46.

Commit 917fde1 holds the ECO stage's setup margin of 0.30 ns, the mended
late_sram_clock fault, and the LEF of run 25. Its inputs to synthesis,
floorplan, placement and the clock tree gave the same databases as run 24
byte for byte. The global-route database differs from run 24's: the hook
that adds the antenna fanout buffers sorts their nets by object handle,
and the handles hold memory addresses, so the buffers are created in
another order. A second run of the global-route stage on this run's
clock-tree database, at 8 threads, gave a third order. Written as DEF, the
two databases differ only in the order of the buffers in the supply nets'
connection lists: the cells, places and signal connections are the same.
The detailed routes differ (Metal4: 323,202 um against run 24's 322,402 um
in the router's count), and so every figure after global routing is this
run's own. The views' LEF and pin order equal the committed ones, so the
rebuilt check passed without a new drop.

The flow printed:

.. code-block:: text

   Antenna diodes: 1560 added at SRAM inputs, 154 at gates that SRAMs drive, 0 moved back onto their pin's net, 0 in place; 53 buffers keep nets within 7 loads
   ECO before the repairs
   worst slack max 0.138
   Antenna diodes: 0 added at SRAM inputs, 27 at gates that SRAMs drive, 7 moved back onto their pin's net, 1680 in place; 0 buffers keep nets within 7 loads
   ECO: 0 routing violations after detailed routing
   ECO after the repairs, extracted
   worst slack max 0.261
   worst slack min 0.070

Global routing ended with no overflow on any layer, both in the flow and in
the ECO stage's re-route.


2 Sign-off
==========

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --record
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  crossings    7 of 7 items passed, 109 s
   PASS  placement    3 of 3 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 182 s
   PASS  electrical   19 of 19 items passed, 182 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  slack        39 of 39 items passed, 186 s
   PASS  corners      12 of 12 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  grid         7 of 7 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 330 s
   PASS  exceptions   3 of 3 items passed, 331 s
   PASS  constrained  19 of 19 items passed, 331 s
   PASS  sdc          23 of 23 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 342 s
   PASS  macros       7 of 7 items passed, 345 s
   PASS  power        4 of 4 items passed, 346 s
   PASS  routing      6 of 6 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 455 s
   PASS  rtl          7 of 7 items passed, 482 s
   PASS  ir           2 of 2 items passed, 656 s
   PASS  lvs          10 of 10 items passed, 829 s
   PASS  drc          3 of 3 items passed, 7845 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 802 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sve: 31 passed; not applicable: frozen, levels, record

The fault late_sram_clock, which moves u_look3's A_CLK to the leaf of the
latest register behind two delay cells, made make sram-hold fail on this
block with 68 write pins of negative hold at the slow corner and 75 at the
fast corner. Static IR drop is 0.432 mV (0.036%) on VDD and 0.435 mV
(0.036%) on VSS.

Figures of the recorded run (runs/signoff.csv):

=============================  =============
Figure                         Run 26
=============================  =============
Setup slack (ns)               +0.254
Hold slack (ns)                +0.070
Power in the workload (mW)     29.17
Cell area (um2)                883,676
Signal wire (um)               2,334,099
Synthesized cells              57,928
=============================  =============

Hold is +0.070 ns at the fast corner in both modes, +0.163 ns at the
typical corner and +0.313 ns at the slow corner.


3 Own checks
============

.. code-block:: text

   scan-shift PASS: 8 chains, 5667 flops, 3286 shift cycles (325 s)
   reset-xcheck PASS: control outputs known after reset (2 s)
   stage-balance: spread 1.090 ns, limit 1.2 ns, STAGE BALANCE PASS
   clock-report: CLOCK REPORT PASS (slow), CLOCK REPORT PASS (fast)
   SRAM HOLD PASS: 392 write pins timed at the slow corner, worst hold 0.318 ns on u_surf.u_macro/B_ADDR[8]
   SRAM HOLD PASS: 392 write pins timed at the fast corner, worst hold 0.070 ns on u_surf.u_macro/B_ADDR[8]
   check-floorplan: floorplan and scan targets met
   check-views: PASS (0 failed)
   LOCKSTEP PASS with 9 allowed differences (5 snapshot copies and 4 reads after a core reset)
   lockstep-fault: LOCKSTEP FAIL on each of the four planted differences
   PROBE PASS: spec_ready is low only at edge 2 after a spec_sop that cuts an open chip
   PROBE PASS: 40 cases, every copy in the two pclk cycles after a core reset took the snapshot held before it
   snapshot-reset-probe-fault: PROBE FAIL: 40 of 40 cases
   net-connectivity: PASS  the extraction left no net in pieces
   net-connectivity-fault: FAIL  spare_g094_low_2 in 2 pieces (the stand-in net, as it must)
   stage-balance-routed (before the ECO stage): spread 1.032 ns, limit 1.2 ns
   power-report: clock tree 1028 cells, 6.971 mW
   spare-reach: free domain 28 of 123 groups within 100 um, any domain 82
   antenna-strict-fault: 2 gates at 397.9, antenna_strict.py: FAIL, as it must

make antenna-strict ran beside sign-off on the ECO stage's GDS:

.. code-block:: text

   strict antenna check: 10 markers on 2 gates (metal ratio limit 200, up to 220 may stand)
     stands Ant.b_Metal3     ratio   201.0  gate at (1469.38, 631.46)  in u_surf.u_macro
     stands Ant.b_Metal3     ratio   201.0  gate at (1469.38, 633.05)  in u_surf.u_macro
   strict antenna check: 0 gates fail, 2 stand
   antenna_strict.py: PASS

Every own check passed, and make signoff exited 0. The two gates inside
u_surf.u_macro stood in run 25 too; the pair of register gates at 202.4 of
run 25 is gone with its route.


4 Before and after
==================

The table below compares this run with run 25, the layout that was judged
before from run 24's build.

==================================  ===============  ===============
Figure                              Run 25           Run 26
==================================  ===============  ===============
Setup, slow corner (ns)             +0.266           +0.254
Hold, fast corner (ns)              +0.033           +0.070
Hold, slow corner (ns)              +0.148           +0.313
Power in the workload (mW)          29.15            29.17
Clock power (mW)                    6.96             6.97
Clock skew, slow (ns)               0.466            0.454
Mean insertion, slow (ns)           2.091            2.083
SRAM lead, slow (ns)                0.611 to 0.835   0.599 to 0.838
Tree cells (clk_core and pclk)      1,026            1,028
Stage spread, final block (ns)      0.814            1.090
Stage spread, before ECO (ns)       1.093            1.032
Signal wire (um)                    2,333,510        2,334,099
Cell area (um2)                     883,408          883,676
DRC markers                         0                0
Strict antenna check, failing       0                0
Strict antenna check, standing      4 (201.0-202.4)  2 (201.0)
==================================  ===============  ===============

The ECO stage's clock-slew step put a buffer behind eight clk_core leaves
here, against six in run 25. The stage spread grew through the ECO stage,
from 1.032 to 1.090 ns, against the 0.814 ns that the stage left in run 25;
the rule's limit is 1.2 ns.

.. figure:: images/26_clock_tree.png

   The clock tree of this run (make clock-picture): trunk and tap buffers
   and wires in red, gates and gated wires in green, branch cells in
   orange, leaves in blue.

The layout of the block (make routed-picture) is the SVE engine's routed
picture in the README, also from this run.


5 What went unchecked
=====================

- The DRC deck does not check density. The block has no metal fill,
  which is left to the chip.
- Sign-off's antenna item reads the SRAMs as their LEF's pin areas; the
  metal and gates inside them are judged only by make antenna-strict.
- The strict check names the SRAM that holds a marked gate, not its pin or
  net.
- The layout is this build's own: a rebuild of the same commit gives
  another object order from global routing on, and so another route (section
  1). The release is this layout, handed over as its views.


6 Release bars
==============

make release followed on the same build:

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --release
   PASS  drc          3 of 3 items passed, 834 s
   PASS  faults       14 of 14 items passed, 735 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sve: 32 passed; not applicable: frozen, levels

Every other item passed as in the recorded run. Release 2.3 is signed off:
one make signoff from a clean checkout gave SIGNOFF PASS with every own
check passing, and the release bars passed on the same build.
