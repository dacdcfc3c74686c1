=========================================================
Run 18: releases 1.1 and 1.2 from one make signoff
=========================================================

Run 17 built ECO 1 for release 1.2 but missed its goal of at most 25
rerouted nets, since the detailed router moved 31 neighbours of the new
wires, 24 of them clock trunks. This run routes the change round every
other wire, so that only the change's own nets and one neighbour are
rerouted, takes in the findings of the ECO review (SVE Engine Design
Review, section 3), and rebuilds and judges both releases in one
uninterrupted make signoff from a fresh clone.

1 How the run was made
======================

A fresh clone of commit 563b18e, with an empty build folder and the locked
limits in signoff/, ran:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

It rebuilt release 1.1 from synthesis to the ECO stage at 8 threads, then
ran two branches side by side: release 1.1's views, sign-off (with
--record, 7 cores) and own checks, and ECO 1, the patched RTL's synthesis,
release 1.2's views, sign-off (with --record, 7 cores) and own checks.
Once both had ended, it judged both releases at the release bars, again
side by side. No step was run between the verdicts.

The clone started at 14:57. Release 1.1 reached the end of its ECO stage
after 68 minutes. The two sign-off runs, each mostly DRC (4,858 s for
release 1.1 and 4,984 s for release 1.2, side by side), ended after about
three hours from the start, and the release runs followed.

2 The change
============

The cells and nets are those of run 17. The script now finds the clear as
the one input of the three bit-0 nor3 gates whose buffer tree they share
(finding U2 of the review), rather than by pin C, and stops when there is
not exactly one:

.. code-block:: text

   ECO1: clear found as the tree of _07543_
   counter  form   cell                   group   flop  clear  event   next
   chips    a21oi  spare_g103_a21oi_0     g103    54.9   67.4   60.2   54.9
   chips    a21oi  spare_g103_inv_0       g103    57.1   69.7   62.2   57.1
   records  a21oi  spare_g116_a21oi_0     g116    88.5   93.5   97.4   88.5
   records  a21oi  spare_g116_inv_0       g116    82.5   86.4   90.3   82.5
   framing  mux    spare_g103_mux2_0      g103    25.5    8.9   70.1   25.5

Distances are in um from the cell's centre to the flop and to the nearest
other pin of the clear, event and old next-state nets. make eco1-fault
moves every input of the CHIPS bit-0 gate onto the commit event in a copy
of the database and sees the script stop before any change:

.. code-block:: text

   Error: eco1.tcl, 228 eco1.tcl: the bit-0 nor3s share 0 input trees, not one clear

3 Routing
=========

The change is routed in a session of its own. eco/eco1.tcl wires the
spares, removes the wires of the changed nets and writes the edited
database. eco/eco1_hold.py turns every other routed net of a copy into
blockages of its exact shapes (segments, via enclosures and cuts, and the
min-area patches, which it reads from the copy's DEF) and disconnects its
pins, so that only the changed nets are left to route. eco/eco1_route.tcl
reads that DEF, routes the 16 nets, and stops on any router or antenna
violation. eco/eco1_splice.tcl copies only their wires into the edited
database, checks each copy shape by shape, and checks that the block is
routed and free of antenna violations:

.. code-block:: text

   ECO1: 62402 nets held as 1582832 blockages
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 2 jumpers for 1 nets.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ECO1: 0 routing violations after detailed routing
   ECO1: wires of 16 nets copied
   [INFO ANT-0002] Found 0 net violations.

The one antenna miss was framing_error's long Metal4 run to the hold gate
hold17131 (cumulative ratio 262 against 200). A diode would be a new cell,
so the global router breaks the run with layer jumpers
(repair_antennas -jumper_only) before detailed routing.

Two earlier versions are not in the result. Holding the other nets as
special wiring in the routing session routed clean there, but sign-off's
routing check found two Metal3 shorts and three Metal2 spacing violations
between the new wires and held nets in the block. The path iterator of
the database leaves out min-area patches, so patches such as
u_apb.range1[2]'s Metal3 RECT were not held, and the detailed router
dropped some stacked vias of special nets. With special wiring,
framing_count[0] held also left one Metal2 spacing violation at the nor2
that it shares with framing_error through 64 passes, so it is routed with
the changed nets; it was not tried held as blockages.

eco/layer_diff.py compares the routing of the two final DEFs:

.. code-block:: text

   16 nets with different routing: _03678_ _03694_ _03710_ _07543_
     chip_committed eco1_chips_next eco1_chips_next_n eco1_framing_next
     eco1_records_next eco1_records_next_n framing_error record_taken
     spare_g103_low_2 spare_g103_low_3 spare_g116_low_2
     u_status_core.framing_count\[0\]
   layers with different shapes: Metal1 (41), Metal2 (280), Metal3 (186),
     Metal4 (43), Metal5 (12), Via1 (41), Via2 (81), Via3 (29), Via4 (8)

A mask change of release 1.2 therefore still costs nine masks, Metal1 to
Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopMetal2 and every base
layer are unchanged. No clock net is rerouted.

.. figure:: images/18_eco1_nets.png

   Release 1.2, run 18: the region of ECO 1 with the wires of the 16
   rerouted nets in red and the three counters' bit-0 flops and the five spare
   cells in use in blue, over the cell outlines. The long run to the
   south-west is chip_committed, whose register stands there.

4 Frozen figures
================

Sign-off's frozen check against release 1.1's final database of the same
build passed all ten items (base layers, placement, pins, pin order,
outline, ports, clock tree, TopVia1, TopMetal1 and TopMetal2), and its
figures met every goal:

============== ======= =====
Figure         Value   Goal
============== ======= =====
cells_added    0       0
cells_removed  0       0
cells_moved    0       0
cells_resized  0       0
nets_rerouted  16      25
============== ======= =====

The bound of 25 is run 17's: the 15 nets of the change and 10 for the
router's neighbours. Of the allowance, one net (framing_count[0]) is used.

5 Sign-off
==========

Both runs with --record, side by side in the one make signoff:

.. code-block:: text

   signoff run signoff/sve.toml -j 7 --record
   PASS  drc          3 of 3 items passed, 4858 s
   PASS  faults       8 of 8 items passed, 320 s
   SIGNOFF PASS sve: 31 passed; not applicable: frozen, levels, record

   signoff run signoff/sve_eco1.toml -j 7 --record
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  frozen       10 of 10 items passed, 354 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  lvs          10 of 10 items passed, 702 s
   PASS  drc          3 of 3 items passed, 4984 s
           note: density was not checked
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       11 of 11 items passed, 483 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sve_eco1: 32 passed; not applicable: levels, record

Every other check of each printed PASS. Equivalence proves release 1.2's
final netlist against the resynthesised patched RTL.

The own checks then passed on both blocks: scan shift through all eight
chains (5,661 flops), the four-state reset check (on the patched RTL for
release 1.2), stage spread 0.831 ns, the clock report at both corners,
SRAM write hold +0.296 ns slow and +0.115 ns fast, the floorplan and spare
check (release 1.2: 5 spare cells in use, each wholly connected, every
other spare on its ties) and the view check, and for release 1.2 make
eco1-fault. The port slack reports were written for both.

Both releases were then judged at the release bars on the same build,
side by side, and make signoff exited with 0:

.. code-block:: text

   signoff run signoff/sve.toml -j 7 --release
   SIGNOFF PASS sve: 32 passed; not applicable: frozen, levels

   signoff run signoff/sve_eco1.toml -j 7 --release
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sve_eco1: 33 passed; not applicable: levels

The whole command took 3 hours 38 minutes.

6 Timing of the changed paths
=============================

make eco1-paths times the paths through each leg of the new gates on the
release 1.2 block with its SPEF views, one corner a session, with the
functional SDC and its 5% OCV. The worst slack of each leg, in ns, with
run 17's route for comparison in the last column (setup, slow):

========  ========  ===========  ==========  ===========  ==========  ======
Counter   Leg       Setup, slow  Hold, slow  Setup, fast  Hold, fast  Run 17
========  ========  ===========  ==========  ===========  ==========  ======
CHIPS     clear     5.529        1.194       7.137        0.414       5.587
CHIPS     event     6.369        1.124       7.476        0.354       6.361
CHIPS     old next  4.643        1.038       6.812        0.367       4.681
RECORDS   clear     5.501        1.288       7.131        0.453       5.522
RECORDS   event     6.671        0.978       7.570        0.325       6.670
RECORDS   old next  5.120        1.109       7.021        0.389       5.223
FRAMING   clear     5.555        1.252       7.125        0.470       5.579
FRAMING   event     6.731        0.930       7.558        0.326       6.736
FRAMING   old next  4.707        1.097       6.810        0.394       4.777
========  ========  ===========  ==========  ===========  ==========  ======

The clear and old next-state legs start at the enable synchronizer's
output, the event legs at the event registers. The least margin is
4.643 ns of setup and 0.325 ns of hold, within 0.1 ns of run 17: the wires
held in place make some of the new routes longer.

7 Before and after
==================

Sign-off's figures (functional mode) and the own checks, against run 16:

========================================  ============  ============  ============
Figure                                    Run 16        1.1, run 18   1.2, run 18
========================================  ============  ============  ============
Setup, slow (ns)                          +0.534        +0.534        +0.534
Hold, fast (ns)                           +0.086        +0.086        +0.086
Hold, typical (ns)                        +0.179        +0.179        +0.179
Hold, slow (ns)                           +0.271        +0.271        +0.271
Stage spread (ns)                         0.831         0.831         0.831
Least SRAM clock lead, slow (ns)          0.661         0.661         0.661
SRAM write hold, fast (ns)                +0.115        +0.115        +0.115
Static IR drop, VDD                       0.067%        0.067%        0.067%
Power in the workload (mW)                51.0          51.0          51.0
Wire length (um)                          2,318,580     2,318,584     2,319,473
DRC markers                               0             0             0
========================================  ============  ============  ============

The release 1.1 rebuild reproduces run 16. Release 1.2 adds 889 um of
wire and changes no other figure in the table.

8 Review findings and tests
===========================

The ECO review (SVE Engine Design Review, section 3) found U1 to U5. The
bench change for U1 moves the record of the third clear of clear_events
onto the clear edge alone, with the commit one edge later, so that a
counter fed with the other counter's event fails. The new fault
counter_events_swapped of sve_eco1 feeds CHIPS with the record event and
RECORDS with the commit event at the clear:

.. code-block:: text

   pass counter_events_swapped: caught by bench:run/test=clear_events,seed=15: BENCH FAIL
     error: clear with a record on its edge and a commit after it: CHIPS reads 2, expected 1
   pass counter_rule_of_1_1: caught by bench:run/test=clear_events,seed=15: BENCH FAIL
     error: clear with a commit and a record on its edge: CHIPS reads 0, expected 1

The changed run passes on the patched RTL and in gatesim on the
resynthesised and the final netlists, and the unpatched bench passes on
release 1.1. make eco1-fault (U2) is one of release 1.2's own checks
(section 2). Findings U3 to U5 changed only documents and the
configuration's comments.

9 Not checked or open
=====================

- DRC does not check density; the block has no metal fill, which is left
  to the chip.
- Whether framing_count[0] must be rerouted with the blockage holding was
  not tried (section 3).
- A mask change of release 1.2 still costs nine masks, Metal1 to Metal5 and
  Via1 to Via4. The router could use Metal2 to Metal5 and was not
  restricted to fewer layers.
- The CLEAR-while-counting case of the collision runs accepts both rules.
- ID reads 0x53564501 in both releases.
- A probe of the bench saw spec_ready low for one cycle two edges after an
  accepted spec_sop (run 17, section 11); it was not checked further.
