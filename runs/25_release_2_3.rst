==============================================
Run 25: release 2.3, antenna diodes at the SRAMs
==============================================

Release 2.3 is release 2.2's RTL, outline, pins and interface, with an
antenna diode at every net that crosses an SRAM's edge (run 24 gives the
reason and the first build). This run takes run 24's build from the routed
flow stage on, with the ECO stage redone at the larger setup margin of
commit 1ff66f6, then writes the views and judges the block.

1 How the run was made
======================

A fresh clone of commit 1ff66f6 took a copy of run 24's build folder with
its ECO stage, views and sign-off folders removed, and ran make eco at 8
threads. The stage keys of synthesis to the routed flow's final stage
matched their inputs, which are the same in both commits, so only the ECO
stage ran again (18:59 to 19:31). make views followed on the same build.
Its LEF differed from the committed one in one antenna figure, which
commit df84fbf drops into views/; the clone moved to that commit, which
changes no input of the build, and ran:

.. code-block:: text

   make judge NUM_CORES=8 SIGNOFF_FLAGS=--record
   make release

make judge runs sign-off with --record (12 cores) and, beside it, make
antenna-strict, then the own checks and reports.

The ECO stage printed:

.. code-block:: text

   Antenna diodes: 0 added at SRAM inputs, 27 at gates that SRAMs drive, 6 moved back onto their pin's net, 1681 in place; 0 buffers keep nets within 7 loads
   ECO before the repairs
   worst slack max 0.122
   ECO after the repairs, extracted
   worst slack max 0.260
   worst slack min 0.033

With the margin of 0.30 ns the last setup repair found 6 endpoints below it
and resized 6 cells; the re-route then had no router violation.

2 Sign-off
==========

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --record
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  crossings    7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  placement    3 of 3 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  antenna      1 of 1 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 195 s
   PASS  slack        39 of 39 items passed, 200 s
   PASS  corners      12 of 12 items passed, 201 s
   PASS  grid         7 of 7 items passed, 264 s
   PASS  exceptions   3 of 3 items passed, 346 s
   PASS  gatesim      24 of 24 items passed, 346 s
   PASS  constrained  19 of 19 items passed, 346 s
   PASS  clocks       16 of 16 items passed, 346 s
   PASS  sdc          23 of 23 items passed, 353 s
   PASS  macros       7 of 7 items passed, 359 s
   PASS  power        4 of 4 items passed, 361 s
   PASS  routing      6 of 6 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 457 s
   PASS  rtl          7 of 7 items passed, 489 s
   PASS  ir           2 of 2 items passed, 637 s
   PASS  lvs          10 of 10 items passed, 813 s
   PASS  drc          3 of 3 items passed, 7525 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  faults       13 of 14 items passed, 635 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The one failing item is a planted fault that sign-off's faults check runs
against the SRAM hold check:

.. code-block:: text

   late_sram_clock: the command exited with 0 and did not print 'write pins with negative hold'

The fault moved u_look3's A_CLK to the leaf net of the latest clk_core
register, which on this block was late by too little: its A-side lead went
from +0.739 to -0.222 ns and the worst write hold stayed at +0.043 ns at
the fast corner (+0.194 ns slow). The block is not at fault; the fault's
strength followed the layout, as it had on run 22's block. Commit c488290
puts the pin behind two sg13g2_dlygate4sd3_1 as well. On a copy of this
run's final database and SPEF views, the mended fault gives:

.. code-block:: text

   SRAM HOLD FAIL: 70 write pins with negative hold at the slow corner
   SRAM HOLD FAIL: 75 write pins with negative hold at the fast corner

and make release then judged the same build at commit 1f08f29 (section 6).

Figures of the recorded run (runs/signoff.csv):

=============================  =============
Figure                         Run 25
=============================  =============
Setup slack (ns)               +0.266
Hold slack (ns)                +0.033
Power in the workload (mW)     29.15
Cell area (um2)                883,408
Signal wire (um)               2,333,510
Synthesized cells              57,928
=============================  =============


3 Own checks
============

.. code-block:: text

   scan-shift PASS: 8 chains, 5667 flops, 3286 shift cycles (213 s)
   reset-xcheck PASS: control outputs known after reset (1 s)
   stage-balance: spread 0.814 ns, limit 1.2 ns, STAGE BALANCE PASS
   clock-report: CLOCK REPORT PASS (slow), CLOCK REPORT PASS (fast)
   SRAM HOLD PASS: 392 write pins timed at the slow corner, worst hold 0.148 ns on u_look0.u_macro/B_ADDR[1]
   SRAM HOLD PASS: 392 write pins timed at the fast corner, worst hold 0.033 ns on u_look0.u_macro/B_ADDR[1]
   check-views: PASS (0 failed)
   LOCKSTEP PASS with 9 allowed differences (5 snapshot copies and 4 reads after a core reset)
   lockstep-fault: LOCKSTEP FAIL on each of the four planted differences
   PROBE PASS: spec_ready is low only at edge 2 after a spec_sop that cuts an open chip
   PROBE PASS: 40 cases, every copy in the two pclk cycles after a core reset took the snapshot held before it
   snapshot-reset-probe-fault: PROBE FAIL: 40 of 40 cases
   net-connectivity: PASS  the extraction left no net in pieces
   net-connectivity-fault: FAIL  spare_g094_low_2 in 2 pieces (the stand-in net, as it must)
   stage-balance-routed (before the ECO stage): spread 1.093 ns, limit 1.2 ns
   power-report: clock tree 1026 cells, 6.957 mW
   spare-reach: free domain 28 of 123 groups within 100 um, any domain 82
   antenna-strict-fault: 2 gates at 397.9, antenna_strict.py: FAIL, as it must

make antenna-strict ran beside sign-off on the ECO stage's GDS:

.. code-block:: text

   strict antenna check: 20 markers on 4 gates (metal ratio limit 200, up to 220 may stand)
     stands Ant.b_Metal3     ratio   202.4  gate at (1605.87, 913.04)  in u_lsq.status_range2\[1\]$_DFFE_PN0P_
     stands Ant.b_Metal3     ratio   202.4  gate at (1604.98, 911.57)  in u_lsq.status_range2\[1\]$_DFFE_PN0P_
     stands Ant.b_Metal3     ratio   201.0  gate at (1469.38, 631.46)  in u_surf.u_macro
     stands Ant.b_Metal3     ratio   201.0  gate at (1469.38, 633.05)  in u_surf.u_macro
   strict antenna check: 0 gates fail, 4 stand
   antenna_strict.py: PASS

Every own check passed. The pair at 202.4 are gates of an ordinary
register, on a net that no SRAM touches; run 24's layout did not have them,
so they come from this run's re-route.


4 Before and after
==================

The table below compares this run with run 23 (release 2.2).

==================================  ===============  ===============
Figure                              Run 23           Run 25
==================================  ===============  ===============
Setup, slow corner (ns)             +0.085           +0.266
Hold, fast corner (ns)              +0.024           +0.033
Hold, slow corner (ns)              +0.151           +0.148
Power in the workload (mW)          29.15            29.15
Clock power (mW)                    6.98             6.96
Clock skew, slow (ns)               0.489            0.466
Mean insertion, slow (ns)           2.087            2.091
SRAM lead, slow (ns)                0.532 to 0.853   0.611 to 0.835
Tree cells (clk_core and pclk)      1,025            1,026
Stage spread, final block (ns)      1.003            0.814
Stage spread, before ECO (ns)       0.915            1.093
Signal wire (um)                    2,312,629        2,333,510
Cell area (um2)                     872,396          883,408
DRC markers                         0                0
Strict antenna check, failing       2 (250.0)        0
Strict antenna check, standing      4 (205.8-206.6)  4 (201.0-202.4)
==================================  ===============  ===============

The strict antenna figures of run 23's column were measured on the same
layout rebuilt from commit 4026740 (run 24, section 2). Cell area grew by
11,012 um2, mostly the 1,741 diodes (5.44 um2 each) and 53 fanout buffers.

.. figure:: images/25_clock_tree.png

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
- The run is not one uninterrupted make signoff from a fresh clone: it
  reuses run 24's stages up to the routed flow's final stage, built from a
  fresh clone of commit e135710, whose inputs to those stages equal commit
  df84fbf's.

6 Release bars
==============

make release followed on the same build at commit 1f08f29, which holds the
mended fault and this run's runs/signoff.csv and changes no input of the
build:

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --release
   PASS  drc          3 of 3 items passed, 696 s
   PASS  faults       14 of 14 items passed, 569 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sve: 32 passed; not applicable: frozen, levels

Every other item passed as in the recorded run; static IR drop is 0.431 mV
(0.036%) on VDD and 0.434 mV (0.036%) on VSS. This verdict judges a build
assembled from runs 24 and 25, and the recorded run failed, so it does not
sign release 2.3 off by the requirements' definition: one make signoff from
a clean checkout that passes.
