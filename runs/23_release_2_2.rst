====================================================
Run 23: release 2.2, status snapshot without a reset
====================================================

Release 2.2 is release 2.1 with the status snapshot holding registers taken
off the core reset (run 22, which first built the change, gives the case).
It keeps release 2.1's outline, pins, interface, clock tree and gates, and
its function but for one pclk cycle: a read in the two pclk cycles after a
core reset falls, before the pclk side sees the core in reset, now returns
the snapshot held before the reset instead of zeros. This run builds and
judges the block in one uninterrupted make signoff from a fresh clone.

1 How the run was made
======================

A fresh clone of commit 07f78a6, with an empty build folder and the locked
files present, ran:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   make release

make signoff rebuilt the block from synthesis to the ECO stage at 8
threads, wrote the views, and ran sign-off with --record (12 cores) and
then the own checks and reports. make release followed on the same build
with no step between. The clone started at 18:53. make signoff ended at 22:21, after 3 hours 28
minutes, and make release at 22:40.

Commit 07f78a6 differs from run 22's commit b136636 in three ways that
reach the build. The ECO stage repairs loads once more on the re-route's
global routes (run 22, section 3). The committed LEF is the one that the
fixed ECO stage gave on run 22's routed block, in a trial of that stage at 8
threads. signoff/pending is empty. The commit also holds the snapshot reset
probe and the lockstep comparison of the pclk snapshot copies, which run
among the own checks.

The ECO stage's database of this run equals the trial's byte for byte
(MD5 0ba1d554e4592abcd5a6c0dceb265844), so the trial's own checks,
pictures and LEF are this layout's.

2 Sign-off
==========

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --record
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  crossings    7 of 7 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  placement    3 of 3 items passed, 112 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        39 of 39 items passed, 154 s
   PASS  corners      12 of 12 items passed, 156 s
   PASS  macros       7 of 7 items passed, 161 s
   PASS  gatesim      24 of 24 items passed, 262 s
   PASS  clocks       16 of 16 items passed, 262 s
   PASS  exceptions   3 of 3 items passed, 262 s
   PASS  constrained  19 of 19 items passed, 262 s
   PASS  sdc          23 of 23 items passed, 267 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  power        4 of 4 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 346 s
   PASS  rtl          7 of 7 items passed, 374 s
   PASS  ir           2 of 2 items passed, 519 s
   PASS  lvs          10 of 10 items passed, 586 s
   PASS  drc          3 of 3 items passed, 6029 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 498 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sve: 31 passed; not applicable: frozen, levels, record

3 Own checks
============

.. code-block:: text

   scan-shift PASS: 8 chains, 5667 flops, 3286 shift cycles (152 s)
   reset-xcheck PASS: control outputs known after reset (1 s)
   stage-balance: spread 1.003 ns, limit 1.2 ns, STAGE BALANCE PASS
   clock-report: CLOCK REPORT PASS (slow), CLOCK REPORT PASS (fast)
   SRAM HOLD PASS: 392 write pins timed at the slow corner, worst hold 0.151 ns on u_look0.u_macro/B_ADDR[8]
   SRAM HOLD PASS: 392 write pins timed at the fast corner, worst hold 0.024 ns on u_look0.u_macro/B_ADDR[8]
   check-floorplan: floorplan and scan targets met
   check-views: PASS (0 failed)
   LOCKSTEP PASS with 9 allowed differences (5 snapshot copies and 4 reads after a core reset)
   LOCKSTEP FAIL at 3201885590.5 ps (pclk falling, clk_core edge 384242, pclk edge 160094): rec_valid differs, ...
   LOCKSTEP FAIL at 155061297.0 ps (clk_core falling, clk_core edge 18608, pclk edge 7753): u_corr_results.results_shift differs, ...
   LOCKSTEP FAIL at 362785590.5 ps (pclk falling, clk_core edge 43536, pclk edge 18139): u_apb snapshot copies differs, ...
   LOCKSTEP FAIL at 362765590.5 ps (pclk falling, clk_core edge 43534, pclk edge 18138): u_apb snapshot copies differs, ...
   PROBE PASS: spec_ready is low only at edge 2 after a spec_sop that cuts an open chip
   PROBE PASS: 40 cases, every copy in the two pclk cycles after a core reset took the snapshot held before it
   snapshot-reset-probe-fault: PROBE FAIL: 40 of 40 cases
   net-connectivity: PASS  the extraction left no net in pieces
   cut_first_wire.py: no net named, nothing to cut
   stage-balance-routed (before the ECO stage): spread 0.915 ns, limit 1.2 ns
   power-report: clock tree 1025 cells, 6.975 mW
   spare-reach: free domain 28 of 123 groups within 100 um, any domain 82

make signoff exited with 2, because make net-connectivity-fault failed:
with no net split, the fault of commit 07f78a6 had no net to cut. Commit
4a11f46 gives it a spare tie net as a stand-in when the list is empty. Run
from that commit on this build, the pair passed, the check failing on the
cut copy as it must:

.. code-block:: text

   net-connectivity: PASS  the extraction left no net in pieces
   net-connectivity: FAIL  spare_g094_low_2 in 2 pieces: spare_g094_a21oi_0/A1, ..., spare_g094_tie_2/L_LO

Every other own check passed in the run.

make release on the same build:

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --release
   PASS  drc          3 of 3 items passed, 643 s
   PASS  faults       14 of 14 items passed, 454 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sve: 32 passed; not applicable: frozen, levels

Release 2.2 is signed off.

4 Before and after
==================

The table below compares this run with run 21 (release 2.1).

==================================  ===============  ===============
Figure                              Run 21           Run 23
==================================  ===============  ===============
Setup, slow corner (ns)             +0.421           +0.085
Hold, fast corner (ns)              +0.029           +0.024
Hold, slow corner (ns)              +0.233           +0.151
Power in the workload (mW)          29.24            29.15
Clock power (mW)                    7.06             6.98
Sequential power (mW)               17.93            17.90
Clock skew, slow (ns)               0.498            0.489
Mean insertion, slow (ns)           2.074            2.087
SRAM lead, slow (ns)                0.552 to 0.833   0.532 to 0.853
Tree cells (clk_core and pclk)      1,005            1,025
Gate clones                         34               39
Stage spread, final block (ns)      0.957            1.003
Stage spread, before ECO (ns)       1.181            0.915
Signal wire (um)                    2,298,976        2,312,629
DRC markers                         1                0
Nets split by the extraction        1                0
==================================  ===============  ===============

Setup fell by 0.34 ns. The worst path now runs from the spectrum port to
its input register, where run 21's ended at u_look3's read path. On it a
hold buffer and the port's sg13g2_buf_1 input buffer drive 228 fF to
u_spec_in.port_data[30] at 1.44 ns slew, within the flop's limit, so no
load repair acts on it:

.. code-block:: text

   Startpoint: spec_data[30] (input port clocked by clk_core)
   Endpoint: u_spec_in.port_data[30]$_DFF_P_
        1    2.2996    0.0531    0.5819    8.0736 ^ hold17458/X (sg13g2_dlygate4sd3_1)
        1  227.9927    1.4380    1.0676    9.1412 ^ input6345/X (sg13g2_buf_1)
                                           0.0850   slack (MET)

Both figures are met, and the README lists the thin margins.

.. figure:: images/23_clock_tree.png

   The clock tree of this run (make clock-picture): trunk and tap buffers
   and wires in red, gates and gated wires in green, branch cells in
   orange, leaves in blue.

The layout of the block (make routed-picture) is the SVE engine's routed
picture in the README, also from this run. Both pictures were made on the
trial of section 1, whose final database equals this run's.

5 What went unchecked
=====================

- The DRC deck does not check density. The block has no metal fill,
  which is left to the chip.
- The fault late_sram_clock moves an SRAM clock pin by the arrival of the
  latest leaf, so how far it goes follows the layout. It tripped here
  (14 of 14 faults caught), but not on run 22's block (run 22, section 2).
- The extraction split no net, so make net-connectivity had nothing to
  check, and the net-connectivity fault of commit 07f78a6 had no net to
  cut. Commit 4a11f46 gives the fault a spare tie net as a stand-in (section
  3).
