==========================================
Run 20: release 2.0, the power recovery
==========================================

Release 2.0 is a new base-layer build with release 1.2's function, outline,
pins and interface. Run 19 found half of release 1.2's 50.95 mW in a clock
tree built entirely of sg13g2_buf_16, and this run builds and judges the
block with a tree of sg13g2_buf_8 and with release 1.2's counter rule in
the RTL, in one uninterrupted make signoff from a fresh clone.

1 How the run was made
======================

A fresh clone of commit 3d613c2, with an empty build folder and the locked
files present, ran:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   make release

make signoff rebuilt the block from synthesis to the ECO stage at 8
threads, wrote the views, and ran sign-off with --record (12 cores) and
then the own checks and reports. make release followed on the same build
with no step between. The clone started at 22:56 and make signoff ended
at 01:57, after 3 hours 1 minute; make release ended at 02:14.

The committed LEF of this commit was written before the run by a trial
build of commit f422df0 at 8 threads from a fresh clone, whose flow inputs
equal this commit's. A second trial build of the same inputs at 6 threads
gave the same LEF and the same power to the last digit printed.

2 The changes
=============

The RTL differs from release 1.2's in nothing. ECO 1's change is now an
ordinary RTL change in sve_status_core.sv: at the clearing edge each
counter loads its own event of that edge. The bench is release 1.2's.

The tree builder is given sg13g2_buf_8 as its only buffer (flow/config.mk),
where releases 1.0 to 1.2 gave it no list and got sg13g2_buf_16
everywhere. The cluster size of 8 and the buffer distance of 100 um are
unchanged, since 150 and 200 um took pclk's sink clusters away (run 19).

The ECO stage now counts each bypassed SRAM delay buffer at its own delay
from the timer (finding V4), because the buf_8 delay buffers take 0.10 to
0.21 ns and the stage had assumed 0.10 ns each:

.. code-block:: text

   ECO: u_look0.u_macro/A_CLK leads by 0.464 ns, 11 delay buffers on its branch, 0.223 ns bypassed, about 0.687 ns expected
   ECO: u_look0.u_macro/B_CLK leads by 0.464 ns, 11 delay buffers on its branch, 0.223 ns bypassed, about 0.687 ns expected
   ECO: u_look1.u_macro/A_CLK leads by 0.464 ns, 11 delay buffers on its branch, 0.223 ns bypassed, about 0.687 ns expected
   ECO: u_look1.u_macro/B_CLK leads by 0.464 ns, 11 delay buffers on its branch, 0.223 ns bypassed, about 0.687 ns expected
   ECO: u_look2.u_macro/A_CLK leads by 0.633 ns, 10 delay buffers on its branch, 0.121 ns bypassed, about 0.754 ns expected
   ECO: u_look2.u_macro/B_CLK leads by 0.632 ns, 10 delay buffers on its branch, 0.121 ns bypassed, about 0.753 ns expected
   ECO: u_look3.u_macro/A_CLK leads by 0.634 ns, 10 delay buffers on its branch, 0.121 ns bypassed, about 0.755 ns expected
   ECO: u_look3.u_macro/B_CLK leads by 0.634 ns, 10 delay buffers on its branch, 0.121 ns bypassed, about 0.755 ns expected
   ECO: u_surf.u_macro/A_CLK leads by 0.447 ns, 12 delay buffers on its branch, 0.210 ns bypassed, about 0.656 ns expected
   ECO: u_surf.u_macro/B_CLK leads by 0.334 ns, 13 delay buffers on its branch, 0.322 ns bypassed, about 0.656 ns expected
   ECO: 6 macro delay buffers bypassed

The Liberty views write the clock insertion arcs under the sign-off
derates, and make check-views compares them with the block's derated
arrivals within 1 ps (SVE Engine Integration Notes, section 10.1).

3 Sign-off
==========

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --record
   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  gatesim      24 of 24 items passed, 208 s
   PASS  power        4 of 4 items passed, 262 s
   PASS  mutants      2 of 2 items passed, 333 s
   PASS  lvs          10 of 10 items passed, 588 s
   PASS  drc          3 of 3 items passed, 4652 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 493 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sve: 31 passed; not applicable: frozen, levels, record

Every other check printed PASS. Both goals of release 2.0 are met:
power_mw 41.32 against 45.0 and clock_power_mw 15.59 against 19.0.

The own checks then ran:

.. code-block:: text

   scan-shift PASS: 8 chains, 5661 flops, 3282 shift cycles (139 s)
   reset-xcheck PASS: control outputs known after reset (1 s)
   stage-balance: spread 0.809 ns, limit 1.2 ns, STAGE BALANCE PASS
   clock-report: CLOCK REPORT PASS (slow), CLOCK REPORT PASS (fast)
   SRAM HOLD PASS: 392 write pins timed at the slow corner, worst hold 0.311 ns on u_look1.u_macro/A_BM[8]
   SRAM HOLD PASS: 392 write pins timed at the fast corner, worst hold 0.128 ns on u_look1.u_macro/A_BM[8]
   check-floorplan: 154 lines PASS, 0 FAIL
   check-views: PASS (0 failed)
   lockstep: LOCKSTEP PASS
   lockstep-fault: LOCKSTEP FAIL at 2680060293.0 ps (clk_core falling, ...): rec_valid differs
   PROBE PASS: spec_ready is low only at edge 2 after a spec_sop that cuts an open chip
   stage-balance-routed (before the ECO stage): spread 1.183 ns, limit 1.2 ns

make signoff exited with 0, and make release with 0.

At the release bars on the same build:

.. code-block:: text

   signoff run signoff/sve.toml -j 12 --release
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sve: 32 passed; not applicable: frozen, levels

4 Power
=======

The tables below are from make power-report on this run's sign-off
folder. The clock tree now draws 15.59 mW, of which the buffers' own
internal power is 9.0 mW against 17.3 in run 18. The sequential,
combinational and macro groups are within 0.1 mW of run 18's, since the
registers, their clocks' activity and the logic are unchanged.

Each tree cell gets the level that its connections show. Root cells are driven straight from a clock
port, gate cells are the clock gates, leaf cells drive at least one register or macro clock pin, and
trunk cells drive only other tree cells. Dummy loads are the tree builder's balancing cells, whose
outputs are left open. The switching power that the power table gives for a cell is 0.5 C V^2 f of
the net that it drives, with f from the activity of its output. It is split between wire load and
pin load in proportion to the net's capacitance in the SPEF (wire and coupling) and the Liberty
capacitance of the pins on the net. The dummy column is the part of the pin load that the dummy
loads' inputs make up.

==========  =====  =============  ==============  =============  ==========  ============  ==========  =========  =========
level       cells  internal (mW)  wire load (mW)  pin load (mW)  dummy (mW)  leakage (mW)  total (mW)  wire (pF)  pins (pF)
==========  =====  =============  ==============  =============  ==========  ============  ==========  =========  =========
root            3          0.021           0.005          0.009       0.000        0.0000       0.036      0.054      0.094
trunk         405          2.433           1.147          1.172       0.033        0.0003       4.753      9.714     10.231
gate            3          0.008           0.002          0.002       0.000        0.0000       0.011      0.015      0.026
leaf          973          5.693           1.586          2.627       0.433        0.0007       9.906     13.423     22.356
dummy load    541          0.881           0.000          0.000       0.000        0.0002       0.881      0.000      0.000
clock tree   1925          9.036           2.740          3.810       0.467        0.0012      15.588     23.205     32.706
==========  =====  =============  ==============  =============  ==========  ============  ==========  =========  =========

Supporting lines::

   switching of the tree rebuilt as 0.5 C V^2 f from SPEF, Liberty and activity: 6.493 mW, power table 6.551 mW
   supply 1.20 V (Liberty nom_voltage of sg13g2_stdcell_typ_1p20V_25C.lib)
   port net clk_core: 0.1216 pF wire, 0.0171 pF pins, 2.4e+08 transitions/s, 0.024 mW driven from outside the block and not in its total
   port net pclk: 0.0245 pF wire, 0.0086 pF pins, 1e+08 transitions/s, 0.002 mW driven from outside the block and not in its total
   dummy loads: 541 cells, 0.881 mW of their own and 0.467 mW of pin load on the nets that drive them

A tree cell belongs to the domain of the sinks below it, and a dummy load to that of the cell that
drives it. Cells above sinks of more than one domain are listed as shared. The register columns give
the internal and total power of the registers in each domain, which sign-off counts in the
sequential group, and the macro column the SRAM power.

==================  ==========  =============  =========  =========  =========  =========  =================  ==============  ===========
domain              tree cells  internal (mW)  wire (mW)  pins (mW)  tree (mW)  registers  reg internal (mW)  reg total (mW)  macros (mW)
==================  ==========  =============  =========  =========  =========  =========  =================  ==============  ===========
clk_core SRAMs              27          0.229      0.067      0.041      0.337          0              0.000           0.000        0.452
clk_core registers         427          2.893      0.976      1.173      5.042       1061              5.178           5.283            -
clk_core shared             15          0.133      0.067      0.028      0.228          0              0.000           0.000            -
corr_clk (gated)           648          4.365      1.248      1.997      7.610       2408             12.162          12.509            -
est_clk (gated)            172          0.002      0.000      0.000      0.003        425              0.002           0.003            -
look_clk (gated)           580          1.260      0.352      0.511      2.124       1622              3.036           3.295            -
pclk registers              56          0.153      0.030      0.059      0.242        145              0.294           0.295            -
total                     1925          9.036      2.740      3.810     15.588       5661             20.674          21.384        0.452
==================  ==========  =============  =========  =========  =========  =========  =================  ==============  ===========

Supporting lines::

   u_corr_gate.u_gate (sg13g2_slgcp_1) drives corr_clk: CLK 2.4e+08/s, GCLK 2.2e+08/s
   u_est_gate.u_gate (sg13g2_slgcp_1) drives est_clk: CLK 2.4e+08/s, GCLK 1.43e+05/s
   u_look_gate.u_gate (sg13g2_slgcp_1) drives look_clk: CLK 2.4e+08/s, GCLK 7.369e+07/s
   clock pins reached: 5661 register, 10 macro, 0 other

The tree holds 1,381 buffers, 13 more than run 18, and 541 dummy loads.
Against a tree of fanout 8 (821 buffers), the builder still puts 5.8 sinks
on a leaf on average and splits each branch in two. Those counts did not
move with the buffer size, so the saving comes from the buffers' internal
power and pin load alone. A wider buffer distance or cluster would cut the
count, but broke pclk's fanout in every trial (run 19).

.. figure:: images/20_clock_tree.png

   The clock tree of this run (make clock-picture): its wires in red, its
   buffers, dummy loads and gates in blue. The SRAMs are the empty
   rectangles of the north and south rows and of the middle band's east end.

The layout of the block (make routed-picture) is the SVE engine's routed
picture in the README, also from this run.

5 Before and after
==================

The figures of this run are listed below against run 18's release 1.2
(sign-off's figures at each corner, the own checks' reports, and make
power-report for the tree by domain).

=======================================  ==============  ==============
Figure                                   Run 18 (1.2)    Run 20 (2.0)
=======================================  ==============  ==============
Power, total (mW)                        50.95           41.32
Clock group (mW)                         25.24           15.59
Sequential (mW)                          21.43           21.38
Combinational (mW)                       3.83            3.90
Macro (mW)                               0.45            0.45
Leakage (mW)                             0.014           0.013
Tree, clk_core registers (mW)            7.82            5.04
Tree, clk_core SRAMs (mW)                0.57            0.34
Tree, clk_core shared (mW)               0.38            0.23
Tree, corr_clk (gated) (mW)              12.59           7.61
Tree, look_clk (gated) (mW)              3.46            2.12
Tree, est_clk (gated) (mW)               0.00            0.00
Tree, pclk registers (mW)                0.41            0.24
Tree cells, dummy loads included         1886            1925
Tree buffers                             1368            1381
Clock gates                              3               3
Flops behind a gate                      4,455           4,455
Setup, func, slow (ns)                   +0.534          +0.520
Hold, func, slow (ns)                    +0.271          +0.213
Setup, func, typ (ns)                    +1.515          +1.381
Hold, func, typ (ns)                     +0.179          +0.149
Setup, func, fast (ns)                   +1.935          +1.856
Hold, func, fast (ns)                    +0.086          +0.068
Setup, shift, slow (ns)                  +3.902          +4.176
Hold, shift, slow (ns)                   +0.271          +0.213
Setup, shift, typ (ns)                   +5.684          +5.833
Hold, shift, typ (ns)                    +0.179          +0.149
Setup, shift, fast (ns)                  +6.702          +6.765
Hold, shift, fast (ns)                   +0.086          +0.068
Stage spread, final (ns)                 0.831           0.809
Stage spread, before the ECO stage (ns)  1.000           1.183
Skew, clk_core registers, slow (ns)      0.419           0.449
Insertion delay, mean, slow (ns)         2.692           2.838
Skew, clk_core registers, fast (ns)      0.214           0.209
Insertion delay, mean, fast (ns)         1.183           1.179
SRAM lead, slow (ns)                     0.661 to 0.730  0.629 to 0.726
SRAM write hold, slow (ns)               +0.296          +0.311
SRAM write hold, fast (ns)               +0.115          +0.128
IR drop (%)                              0.067           0.056
Cells placed                             64,231          64,751
Cell area (um2)                          937,412         907,483
Wire length (um)                         2,318,584       2,358,999
DRC markers                              0               0
=======================================  ==============  ==============

Setup at the slow corner is 14 ps below run 18's and hold at the fast
corner 18 ps below it; both are on the paths that held the least in run
18 (the SRAM read paths and the look memories' write pins). The stage
spread of the routed flow's block before the ECO stage is 1.183 ns,
within the 1.2 ns rule in this build but above run 18's 1.000 ns, as
finding V2 expected. The ECO stage's balancing repair takes it to
0.809 ns.

6 Lockstep comparison and probe
===============================

make lockstep ran release 1.2's RTL (rtl/ of commit 55bc4ed with ECO 1's
patch, both from the history) beside this commit's RTL:

.. code-block:: text

   lockstep: release 1.2 from build/lockstep/release_1.2 (20 modules renamed), release 2.0 from .
   lockstep: Verilator build 10 s
   lockstep: seed 1, pclk phase 10590.5 ps, 200 chips from 12 cases, 6 resets of each kind, release 2.0 against release 1.2
   lockstep: compared 2944309 clk_core and 1226746 pclk cycles, at both edges of each
   lockstep: spectrum 200 chips offered, 29 left unfinished, 8 runs without spec_sop, 731135 words taken, 748812 stall cycles
   lockstep: core 152 chips committed, 38 framing errors, 134 records taken (21 with the next one waiting), 1047831 record wait cycles
   lockstep: APB 17799 reads (11524 of status and snapshot fields), 4914 writes (2394 CLEAR, 754 CTRL), 2603 with pslverr, 183756 snapshots loaded
   lockstep: resets 6 rst_core_n alone, 6 presetn alone, 6 both
   LOCKSTEP PASS

make lockstep-fault plants a one-cycle difference (a record that waits in
the output skid slot raises rec_valid one cycle late) in a copy of the RTL,
and the comparison stopped at it:

.. code-block:: text

   LOCKSTEP FAIL at 2680060293.0 ps (clk_core falling, clk_core edge 321620, pclk edge 134003): rec_valid differs, release 1.2 1, release 2.0 0

Compared with release 1.1's RTL, the same stimulus stops at the first
counter read after a clear on the edge of a record, which shows that the
stimulus reaches ECO 1's change:

.. code-block:: text

   note: counters cleared at clk_core edge 24798 with an event counted (record 1, commit 0, framing error 0)
   LOCKSTEP FAIL at 207838353.0 ps (clk_core rising, clk_core edge 24942, pclk edge 10392): apb_prdata differs, release 1.1 00000000, release 1.2 00000001

make spec-ready-probe shows the cause of the spec_ready drop that run 17
saw. A spec_sop that cuts an open chip is framed at the edge after it is
accepted, takes the cut branch, which closes the chip without taking the
word, and is pushed into the input buffer, whose count then clears the
ready flop for one edge (SVE Engine Interface, sections 2 and 8). Each row
holds the values at one rising edge, edge 0 accepting the second of two
spec_sop words in a row:

.. code-block:: text

   edge  word spec_valid spec_sop spec_ready | chip_open banks_free accepted cut start take push pop skid_count_next
     -1    h0          1        1          1 |         0          2        0   0     0    0    0   0               0
      0    h0          1        1          1 |         0          2        1   0     1    1    0   0               0
      1    h1          1        0          1 |         1          1        1   1     0    0    1   0               1
      2    h2          1        0          0 |         0          2        1   0     1    1    1   1               1
      3    h2          1        0          1 |         1          1        0   0     0    1    0   1               0
      4    h3          1        0          1 |         1          1        1   0     0    1    0   0               0
   PROBE PASS: spec_ready is low only at edge 2 after a spec_sop that cuts an open chip

With +low_edge=3 the probe fails (PROBE FAIL: spec_ready is 0 at edge 2,
expected 1). Against the interface as it stood, the block departs from
the rule that spec_ready stays high from a header to its last sample. The
interface now states the behaviour, and the departure stays open for a
later release, since release 2.0 keeps release 1.2's function.

7 Review findings
=================

The review of release 2.0's plan (SVE Engine Design Review, section 4)
found V1 to V8. V1 and V4 changed the flow before this run, V3 and V8 the
documents and views. V2's stage spread and V4's lead are judged above.
V5 (scan_en's switch untimed) and V6 (dummy loads) stay open.

8 Not run or not checked
========================

- DRC does not check density; the block has no metal fill, which is left
  to the chip.
- No register bank got a gate of its own. The bank table of run 19 stands
  as the next candidates, with at most 14 mW of upper-bound saving.
- The tree still holds 541 dummy loads (0.88 mW) and 1,381 buffers against
  the 821 of a fanout-8 tree.
- scan_en's switch between shift and capture is not timed (V5).
- The lockstep comparison runs two-state with ideal clocks and the same
  behavioural clock gate in both releases, so it proves the function only.
- The spec_ready low edge after a cutting spec_sop remains, as listed in
  the SVE Engine Interface, section 8.
- Survivors of the mutant draw are the same five as in run 18 (10, 21, 95,
  106 and 107), none in new logic, since the RTL gained none.
