==================================================================
Run 21: release 2.1, a designed clock tree and register-bank gates
==================================================================

Release 2.1 is a new base-layer build with release 2.0's function, outline,
pins and interface. The clock tree above the leaves is now the project's
own, built from the floorplan by the clock-tree hook, and seven register
banks that hold in most cycles have clock gates of their own. This run
builds and judges the block in one uninterrupted make signoff from a fresh
clone.

1 How the run was made
======================

A fresh clone of commit cc6e615, with an empty build folder and the locked
files present, ran:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   make release

make signoff rebuilt the block from synthesis to the ECO stage at 8
threads, wrote the views, and ran sign-off with --record (12 cores) and
then the own checks and reports. make release followed on the same build
with no step between. The clone started at 05:44 and make signoff ended at
08:28, after 2 hours 44 minutes; make release ended at 08:43. Both exited
with an error, as section 3 gives.

The committed LEF of this commit was written by a trial build at 8 threads
(6 for its ECO stage) with this commit's flow inputs. The trial's block gave
the same layout and clock-tree pictures as this run, byte for byte.

2 The changes
=============

2.1 Register-bank gates
-----------------------

Each bank below takes an sve_clock_gate on the free clk_core in place of
its load enable. A bank inside a gated group takes the group's enable AND
its own load condition, so it sees the same edges as before. Each change
names the line of run 19's bank table that is its reason, as the RTL
freeze requires (bank, flops, load duty, estimated saving in mW):

=====================  ==================================================================
RTL file               Reason (run 19, register banks)
=====================  ==================================================================
sve_corr_results.sv    u_corr_results.results_shift, 364 flops, load duty 0.0061, 1.919
sve_corr_ctrl.sv       u_corr_ctrl.look_rdata_q, 128 flops, 0.0789, 0.648
sve_record_out.sv      u_record_out.skid_data, 80 flops, 0.0000, 0.456
sve_spec_in.sv         u_spec_in.entry_chip_id, entry_along_scale, entry_cross_scale and
                       entry_centroid, 48 flops each, 0.0000, 0.258, 0.255, 0.253 and 0.244
sve_top.sv             scan_en, clk_core and the correlator's enable to the gated units
=====================  ==================================================================

u_corr_window.window_taps, the largest candidate of the table, has no load
enable: it shifts at every correlator edge, and run 19's 46% is the toggle
rate of its bits. It stays on the group clock (design review, W4).

2.2 Clock tree
--------------

flow/clock_tree.tcl and flow/clock_leaves.tcl build the tree on the placed
block (SVE Engine Specification, section 9.5). The tree builder is handed
only the two port nets and adds nothing. The hook's own lines:

.. code-block:: text

   Clock tree: clk_core drives 10 gates, 10 macro clock pins and 662 free sinks
   Clock tree: 34 gate clones
   Clock tree: feed of 1134 um from the pin to the core centre, 1 repeaters
   Clock tree: 17 trunk nets, 16 tap nets over 4 x 4 regions of 504 x 358 um
   Clock leaves: 913 buffers below 53 nets, 3 levels
   Clock tree: largest fanout 8

Three trial builds of the same RTL before this run found what the tree
needed besides its structure. In the first, each SRAM's clock pins had a
buf_8 of their own at the gate level. They led the registers by 0.58 to
0.69 ns at the clock-tree stage but by only 0.45 to 0.51 ns on the routed
block, below the window. The ECO stage moved them up to the taps and left
the buffers with no load, on which the router stopped (DRT-0222). The pins
now hang on the region taps, the clock-tree hook only reports the lead, and
the ECO stage removes a buffer that a move leaves without load. The same
build's netlist gave some tree nets the names of their own buffers, which a
Verilog netlist does not allow, so the tree's nets are now named clknet_*.
The second trial, with both fixes, failed sign-off's electrical check on
one SRAM address pin (u_look3 A_ADDR[1], 0.6295 ns against 0.5952 ns) after
the ECO stage's full re-route, and the ECO stage's last load repair now
keeps 20% of slew in hand. The third trial, with this commit's flow inputs,
passed sign-off's electrical, slack, clocks, routing and LVS checks and
failed its parasitics check on one net (section 6). Its LEF equals the
committed one.

The ECO stage measured the SRAM leads on the routed block and changed no
pin:

.. code-block:: text

   ECO: u_look0.u_macro/A_CLK leads by 0.673 ns
   ECO: u_look1.u_macro/A_CLK leads by 0.831 ns
   ECO: u_look2.u_macro/A_CLK leads by 0.833 ns
   ECO: u_look3.u_macro/A_CLK leads by 0.680 ns
   ECO: u_surf.u_macro/A_CLK leads by 0.670 ns
   ECO: mean register arrival 2.085 ns, 0 SRAM clock pins changed

3 Sign-off
==========

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --record
   PASS  rebuilt      2 of 2 items passed, 0 s
   FAIL  parasitics   0 of 3 items passed, 128 s
           fail slow_1p08V_125C: 1 of 60998 loaded nets have no or partial parasitics (unrouted or open?): spare_g094_low_2
   PASS  electrical   19 of 19 items passed, 129 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 254 s
   PASS  routing      6 of 6 items passed, 266 s
   PASS  lvs          10 of 10 items passed, 526 s
   FAIL  drc          3 of 4 items passed, 4290 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (427.68, 713.75) in sve_top
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 392 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sve (not signed off): 29 passed; failed: drc, parasitics; not applicable: frozen, levels, record

Every other check printed PASS: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, ir, corners and the timing checks. Both goals are met:
power_mw 29.24 against 35.0 and clock_power_mw 7.06 against 11.0.

The own checks then ran. Every one passed, and make power-report failed:

.. code-block:: text

   scan-shift PASS: 8 chains, 5667 flops, 3286 shift cycles (85 s)
   reset-xcheck PASS: control outputs known after reset (1 s)
   stage-balance: spread 0.957 ns, limit 1.2 ns, STAGE BALANCE PASS
   clock-report: CLOCK REPORT PASS (slow), CLOCK REPORT PASS (fast)
   SRAM HOLD PASS: 392 write pins timed at the slow corner, worst hold 0.233 ns on u_look0.u_macro/B_ADDR[3]
   SRAM HOLD PASS: 392 write pins timed at the fast corner, worst hold 0.029 ns on u_look0.u_macro/B_ADDR[3]
   check-floorplan: floorplan and scan targets met
   check-views: PASS (0 failed)
   lockstep: LOCKSTEP PASS
   PROBE PASS: spec_ready is low only at edge 2 after a spec_sop that cuts an open chip
   stage-balance-routed (before the ECO stage): spread 1.181 ns, limit 1.2 ns
   power_report.py: FAIL: build/flow/logs/ihp-sg13g2/sve/base/4_1_cts.log: tree builder lines CTS-0010 and CTS-0018 not found

make signoff exited with 2 and make release with 2. At the release bars:

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --release
   FAIL  drc          3 of 4 items passed, 475 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL sve (not signed off): 30 passed; failed: drc, parasitics; not applicable: frozen, levels

The power report read the tree builder's log lines, which the project's
tree no longer produces. It now takes the clock-tree hook's lines instead,
and was run again by hand on the release run's sign-off folder of this
build; section 4 comes from that run. Each failing item concerns one routed net, as section 6 gives.

4 Power
=======

The tables below are from make power-report on this build's sign-off
folder (section 3). The clock tree draws 7.06 mW against 15.59 in run 20,
and the buffers' own internal power is 2.66 mW against 9.04. The registers
draw 17.93 mW against 21.38, because 764 flops of the new bank gates and
364 of results_shift now see a clock edge only when they load. The logic
and the SRAMs are within 0.1 mW of run 20's.

Tree cells by level as the report classes them:

==========  =====  =============  ==============  =============  ==========  ============  ==========  =========  =========
level       cells  internal (mW)  wire load (mW)  pin load (mW)  dummy (mW)  leakage (mW)  total (mW)  wire (pF)  pins (pF)
==========  =====  =============  ==============  =============  ==========  ============  ==========  =========  =========
root            2          0.021           0.013          0.004       0.000        0.0000       0.038      0.098      0.028
trunk         212          1.004           0.975          0.415       0.000        0.0001       2.394      8.612      3.785
gate           44          0.118           0.002          0.024       0.000        0.0000       0.145      0.026      0.377
leaf          747          1.516           1.339          1.631       0.000        0.0002       4.486     13.990     16.725
dummy load      0          0.000           0.000          0.000       0.000        0.0000       0.000      0.000      0.000
clock tree   1005          2.661           2.329          2.074       0.000        0.0004       7.063     22.726     20.915
==========  =====  =============  ==============  =============  ==========  ============  ==========  =========  =========

By domain, where a gated domain is a gate with its clones (the report
names a second clone in one region, such as u_corr_gate.u_gate_r5_1, as a
domain of its own):

==================================================  ==========  =============  =========  =========  =========  =========  =================  ==============  ===========
domain                                              tree cells  internal (mW)  wire (mW)  pins (mW)  tree (mW)  registers  reg internal (mW)  reg total (mW)  macros (mW)
==================================================  ==========  =============  =========  =========  =========  =========  =================  ==============  ===========
clk_core SRAMs                                               2          0.018      0.022      0.003      0.042          0              0.000           0.000        0.452
clk_core registers                                         134          0.547      0.519      0.428      1.494        662              3.181           3.280            -
clk_core shared                                             33          0.392      0.363      0.110      0.864          0              0.000           0.000            -
pclk registers                                              23          0.029      0.028      0.035      0.092        145              0.288           0.289            -
u_corr_ctrl.u_look_rdata_q_gate.u_gate (gated)              36          0.120      0.085      0.045      0.250        128              0.310           0.329            -
u_corr_gate.u_gate (gated)                                 272          1.010      0.834      0.964      2.808       1723              8.564           8.860            -
u_corr_gate.u_gate_r5_1 (gated)                             49          0.171      0.179      0.181      0.532        326              1.754           1.805            -
u_corr_results.u_results_shift_gate.u_gate (gated)          70          0.015      0.004      0.003      0.022        364              0.056           0.057            -
u_est_gate.u_gate (gated)                                   68          0.006      0.000      0.000      0.006        425              0.002           0.003            -
u_look_gate.u_gate (gated)                                 216          0.284      0.238      0.248      0.771       1313              2.439           2.646            -
u_look_gate.u_gate_r9_1 (gated)                             46          0.058      0.056      0.057      0.171        309              0.563           0.620            -
u_record_out.u_skid_data_gate.u_gate (gated)                16          0.004      0.000      0.000      0.004         80              0.001           0.002            -
u_spec_in.u_entry_along_scale_gate.u_gate (gated)            9          0.002      0.000      0.000      0.002         48              0.012           0.012            -
u_spec_in.u_entry_centroid_gate.u_gate (gated)              13          0.004      0.000      0.000      0.004         48              0.001           0.002            -
u_spec_in.u_entry_chip_id_gate.u_gate (gated)                9          0.002      0.000      0.000      0.002         48              0.012           0.012            -
u_spec_in.u_entry_cross_scale_gate.u_gate (gated)            9          0.002      0.000      0.000      0.002         48              0.012           0.012            -
total                                                     1005          2.661      2.329      2.074      7.063       5667             17.197          17.928        0.452
==================================================  ==========  =============  =========  =========  =========  =========  =================  ==============  ===========

Each gate with its subtree, its enable duty and its largest bank:

==========================================  =====  =========  ========  =============  ============  =========  =================  ==============  ==================================
gate                                        cells  GATE duty  GCLK/CLK  subtree cells  subtree (mW)  registers  reg internal (mW)  reg total (mW)                largest bank (flops)
==========================================  =====  =========  ========  =============  ============  =========  =================  ==============  ==================================
u_corr_ctrl.u_look_rdata_q_gate.u_gate          6     0.4579    0.4579             36         0.250        128              0.310           0.329      u_corr_ctrl.look_rdata_q (128)
u_corr_gate.u_gate                             10     0.9167    0.9167            272         2.808       1723              8.564           8.860     u_corr_window.window_taps (500)
u_corr_gate.u_gate_r5_1                         1     0.9167    0.9167             49         0.532        326              1.754           1.805     u_corr_window.window_taps (324)
u_corr_results.u_results_shift_gate.u_gate      6     0.0137    0.0137             70         0.022        364              0.056           0.057  u_corr_results.results_shift (364)
u_est_gate.u_gate                               3     0.0006    0.0006             68         0.006        425              0.002           0.003         u_lsq.lsq_s3_cross_low (24)
u_look_gate.u_gate                             10     0.3070    0.3070            216         0.771       1313              2.439           2.646       u_ifft.ifft_s1_store_re (100)
u_look_gate.u_gate_r9_1                         1     0.3070    0.3070             46         0.171        309              0.563           0.620        u_ifft.ifft_s1_store_im (76)
u_record_out.u_skid_data_gate.u_gate            2     0.0000    0.0000             16         0.004         80              0.001           0.002         u_record_out.skid_data (80)
u_spec_in.u_entry_along_scale_gate.u_gate       1     0.0001    0.0001              9         0.002         48              0.012           0.012    u_spec_in.entry_along_scale (48)
u_spec_in.u_entry_centroid_gate.u_gate          2     0.0001    0.0001             13         0.004         48              0.001           0.002       u_spec_in.entry_centroid (48)
u_spec_in.u_entry_chip_id_gate.u_gate           1     0.0001    0.0001              9         0.002         48              0.012           0.012        u_spec_in.entry_chip_id (48)
u_spec_in.u_entry_cross_scale_gate.u_gate       1     0.0001    0.0001              9         0.002         48              0.012           0.012    u_spec_in.entry_cross_scale (48)
==========================================  =====  =========  ========  =============  ============  =========  =================  ==============  ==================================

.. figure:: images/21_clock_tree.png

   The clock tree of this run (make clock-picture): trunk and tap buffers
   and wires in red, gates and gated wires in green, branch cells in
   orange, leaves in blue. The SRAMs are the empty rectangles of the north
   and south rows and of the middle band's east end.

The layout of the block (make routed-picture) is the SVE engine's routed
picture in the README, also from this run.

5 Before and after
==================

The figures of this run are listed below against run 20's release 2.0
(sign-off's figures at each corner, the own checks' reports, and make
power-report for the tree).

=======================================  ==============  ==============
Figure                                   Run 20 (2.0)    Run 21 (2.1)
=======================================  ==============  ==============
Power, total (mW)                        41.32           29.24
Clock group (mW)                         15.59           7.06
Sequential (mW)                          21.38           17.93
Combinational (mW)                       3.90            3.80
Macro (mW)                               0.45            0.45
Leakage (mW)                             0.013           0.012
Tree, internal power of its cells (mW)   9.04            2.66
Tree, wire load (mW)                     2.74            2.33
Tree, pin load (mW)                      3.81            2.07
Tree cells, dummy loads included         1925            1005
Tree buffers                             1381            961
Dummy loads                              541             0
Clock gates, clones included             3               44
Flops behind a gate                      4,455           4,860
Setup, func, slow (ns)                   +0.520          +0.421
Hold, func, slow (ns)                    +0.213          +0.233
Setup, func, typ (ns)                    +1.381          +1.530
Hold, func, typ (ns)                     +0.149          +0.098
Setup, func, fast (ns)                   +1.856          +1.937
Hold, func, fast (ns)                    +0.068          +0.029
Setup, shift, slow (ns)                  +4.176          +4.523
Hold, shift, slow (ns)                   +0.213          +0.233
Setup, shift, typ (ns)                   +5.833          +6.009
Hold, shift, typ (ns)                    +0.149          +0.098
Setup, shift, fast (ns)                  +6.765          +6.870
Hold, shift, fast (ns)                   +0.068          +0.029
Stage spread, final (ns)                 0.809           0.957
Stage spread, before the ECO stage (ns)  1.183           1.181
Skew, clk_core registers, slow (ns)      0.449           0.498
Insertion delay, mean, slow (ns)         2.838           2.074
Skew, clk_core registers, fast (ns)      0.209           0.220
Insertion delay, mean, fast (ns)         1.179           0.864
SRAM lead, slow (ns)                     0.629 to 0.726  0.552 to 0.833
SRAM write hold, slow (ns)               +0.311          +0.233
SRAM write hold, fast (ns)               +0.128          +0.029
IR drop (%)                              0.056           0.038
Cells placed                             64,751          62,315
Cell area (um2)                          907,483         867,145
Wire length (um)                         2,358,999       2,298,976
DRC markers                              0               1
Nets that the extraction splits          0               1
=======================================  ==============  ==============

Setup at the slow corner is 99 ps below run 20's, on u_look3's read path
into look_rdata_q (read setup 0.421 ns at a lead of 0.676 ns).
Hold at the fast corner is 39 ps below, on u_look0's write address: the
ECO stage's clock-slew step put a buffer in front of u_look0's clock pins,
which took its lead to 0.552 ns at the slow corner and 0.230 ns at the fast
corner, and the hold repair left 0.029 ns. The stage spread before the ECO
stage is 1.181 ns, within the 1.2 ns rule by 19 ps.

6 The failing items
===================

6.1 DRC
-------

The DRC deck found one Metal2 notch at (427.68, 713.75) um, on net
_15042_. The ECO stage's full re-route left two Metal2 segments of that net
5 nm apart, a stub at x = 427.68 um with its patch and a jog at
x = 427.675 um, and the step between them is narrower than the 0.21 um
rule. The router's own check, which sign-off's routing item also reads,
found no violation. The item stands in signoff/pending as a row of the
project's own: the block must be routed again, or the net mended on the
routed block, in the next build. No flow step catches such a step before
sign-off's DRC, which takes 72 minutes here.

6.2 Parasitics
--------------

Sign-off's parasitics item failed on one net at all three corners:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 60998 loaded nets have no or partial parasitics (unrouted or open?): spare_g094_low_2

spare_g094_low_2 is a tie net of spare group 94, from spare_g094_tie_2 to
nine inputs of five unused spare cells. The extraction that sign-off runs
(OpenRCX on the final database) gives it two resistor networks: one joins
the tie to seven of the inputs, the other joins the inputs of
spare_g094_inv_0 and spare_g094_inv_1 and reaches nothing else. Sign-off's
routing check (every net routed with no open or short) and its LVS (every
pin on the net that the database gives it, extracted from the GDS) both
passed on the same block. The route in the DEF joins the two inverters over
a Metal3 segment to a Metal2 riser at x = 354.72 um that continues down to
the rest of the net. The same net split in all three trial builds, whose
placement of the spare groups is the same. Release 2.0's sign-off found no
such net.

make net-connectivity stands in for the item. It runs the same extraction
on its own copy of the database, lists every net that comes out in pieces,
and builds each such net from its DEF wires, patches, vias and the pin
shapes of its cells, joining shapes that touch on a layer. It found the net
whole:

.. code-block:: text

   partial nets: 1 spare_g094_low_2
   net-connectivity: PASS  spare_g094_low_2: 72 route shapes join all 9 pins

make net-connectivity-fault removes the first wire of each listed net from
a copy of the DEF, and the check then failed:

.. code-block:: text

   net-connectivity: FAIL  spare_g094_low_2 in 2 pieces: spare_g094_a21oi_0/A1, ..., spare_g094_tie_2/L_LO; spare_g094_inv_1/A

The item stands in signoff/pending as a tool row. With both rows in place,
the release bars were judged again on this build by hand: both items were
read as open and still failed, since the release bars allow nothing open,
and the run was stopped there. Release 2.1 is not signed off. Why the
extraction splits this route was not found. A flow fix that routes the net
again would need an incremental route on the final block, which stopped
here on the router's own non-orthogonal wires at the SRAM pins (DRT-1010)
in a test on the third trial's block, as it had when the ECO stage first
tried an incremental route.

7 Lockstep comparison
=====================

make lockstep ran release 1.2's RTL (rtl/ of commit 55bc4ed with ECO 1's
patch, the same function as release 2.0) beside this commit's RTL. It now
compares the gated register banks too, at every falling clk_core edge:

.. code-block:: text

   lockstep: compared 2944309 clk_core and 1226746 pclk cycles, at both edges of each
   lockstep: resets 6 rst_core_n alone, 6 presetn alone, 6 both
   lockstep: resets with every bank gate closed, 6 of rst_core_n and 9 of presetn
   LOCKSTEP PASS

make lockstep-fault runs both planted faults, a record that leaves the
output skid slot one cycle late and results_shift's bank enable dropped at
a hand-over whose sums are not zero. Each stopped the comparison:

.. code-block:: text

   LOCKSTEP FAIL at 2680060293.0 ps (clk_core falling, clk_core edge 321620, pclk edge 134003): rec_valid differs, release 1.2 1, release 2.1 0
   LOCKSTEP FAIL at 155061297.0 ps (clk_core falling, clk_core edge 18608, pclk edge 7753): u_corr_results.results_shift differs, ...

The mutant draw of sign-off caught 93.3% of all mutants and 85.0% in
control, with the same five survivors as run 20 (10, 21, 95, 106 and 107),
none in the new gating logic. A second draw (seed 2) on the RTL before the
run judged one mutant in the new logic equivalent: rec_ready stuck at 0
inside the skid bank's enable only loads the bank in cycles in which
nothing reads it. The lockstep's register comparison would show it, but no
draw planted it there. Coverage is 99.9% of lines and 99.2% of branches.

8 Review findings
=================

The review of release 2.1's plan (SVE Engine Design Review, section 5)
found W1 to W13. W1, W2, W3, W5, W6 and W13 changed the tree before the
trial builds, and W4 the list of banks. Their figures on the final block
are judged above. W7 (spare flops far from a free clock slot) stays open,
and V5 (scan_en's switch untimed) with it.

9 Not run or not checked
========================

- Sign-off's parasitics item fails on spare_g094_low_2, and make
  net-connectivity stands in for it (section 6). Release 2.1 is not signed
  off.
- DRC does not check density; the block has no metal fill, which is left
  to the chip.
- Each gate clone takes its enable from the gate's one enable flop or logic
  over a buffered net, not from a flop beside it or a clone of that flop.
- The trunk nets carry their non-default rule on the layers that the
  router chose; no per-net layer range was set.
- Only 34 of 123 spare groups have a free-clock slot within 100 um (W7).
- scan_en's switch between shift and capture is not timed (V5).
- The lockstep comparison runs two-state with ideal clocks and the same
  behavioural clock gate in both releases, so it proves the function only.
- make net-connectivity and its fault were run by hand on this build after
  make release. The make signoff of this commit does not run them; a later
  commit adds them to its own checks.
