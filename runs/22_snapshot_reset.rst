===============================================================
Run 22: status snapshot without a reset, first base-layer build
===============================================================

Release 2.2 changes one thing in the RTL. The status snapshot holding
registers in sve_status_core lose their asynchronous clear, so that a core
reset falling in the pclk cycle before a snapshot copy edge no longer clears
the data under the copy (SVE Engine Interface, sections 5.3 and 7; SVE
Engine Specification, section 9.4). Before the change, a copy at that edge
took zeros, or in silicon a mix of old and cleared bits, while
STATUS.CORE_RESET still read 0. The pclk side zeroes its copies once it sees
the core in reset, as before. This run built the block from commit b136636,
which holds the RTL change and the crossing's new reason and nothing else.

1 How the run was made
======================

A fresh clone of commit b136636, with an empty build folder and the locked
files present, ran make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record. The
clone started at 16:23, and sign-off ended at 19:55.

The clock-tree hook built 39 gate clones (34 in run 21) and 926 leaf
buffers below 58 nets. The ECO stage measured the SRAM leads at 0.657 to
0.849 ns and changed no pin.

2 Result
========

Sign-off failed two items before the DRC deck had finished, and every
other check that had finished by then passed:

.. code-block:: text

   FAIL  rebuilt      1 of 2 items passed, 0 s
           fail views/sve.lef: differs from build/views/sve.lef
   PASS  parasitics   3 of 3 items passed, 111 s
   FAIL  electrical   15 of 19 items passed, 112 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_look0.u_macro/A_DIN[0] 0.934 ns (at most 0.5952), u_look0.u_macro/A_DIN[16] 0.9339 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 3 pins over; worst u_look0.u_macro/A_DIN[0] 0.5519 ns (at most 0.476), u_look0.u_macro/A_DIN[16] 0.5518 ns (at most 0.476)
   PASS  slack        39 of 39 items passed, 115 s

The shift mode failed the same pins. The LEF differs from the committed
one only in the antenna areas of its pins, as the new netlist gives new
cells at the pins. Parasitics passed: the extraction split no net of this
block.

The DRC deck found no marker on this block. Its item still failed, on the
row that signoff/pending kept for run 21's Metal2 notch:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6156 s
           fail pending/rule/M2.b: nothing fails under the pending row sve:drc:rule/M2.b: remove the row

The notch belonged to run 21's routes, and both of run 21's rows are gone
from signoff/pending for run 23.

The run ended with:

.. code-block:: text

   FAIL  faults       13 of 14 items passed, 662 s
           fail late_sram_clock: the command exited with 0 and did not print 'write pins with negative hold'
   SIGNOFF FAIL sve (not signed off): 27 passed; failed: drc, electrical, rebuilt, faults; not applicable: frozen, levels, record

The fault late_sram_clock moves u_look3's A_CLK to the leaf net of the
latest register and expects make sram-hold to find write pins with
negative hold. On this block it left the worst hold at +0.012 ns at the
slow corner and +0.007 ns at the fast corner (u_look3 A_BM[24]), so the
check passed on the faulty copy. The fault's strength depends on the
layout, since it moves the pin by the arrival of the latest leaf. On run
23's block the same fault gives 16 write pins with negative hold at each
corner.

The own checks had started (scan-shift) when the run was stopped, so that
run 23 could have the machine. make release was not run. The own checks
and make release of this build are therefore not recorded.

3 Cause and fix
===============

The three failing pins share net17596, which the ECO stage made. Its first
load repair split the routed block's net13901 (a buf_2 driving 432 um to
u_look0 A_DIN[0], [8] and [16], within its limits on the extracted block)
and put a buf_1, wire17606, beside the old driver to drive the long part.
The repairs run with the extraction read from SPEF and no parasitics
estimate, so a net that they make has no wire load (EST-0027 in the log),
and the buf_1 looked fast enough. After the full re-route it drove 427 um
at 0.93 ns.

The ECO stage now repairs loads once more after the re-route's global
routing, with every net estimated from its global route, and then finishes
the global routes incrementally before detailed routing. A first attempt,
a placement estimate under the extraction, stopped with EST-0104
(inconsistent parasitics state) and was dropped. The fixed stage, run on
this build's routed block, found 12 slew and 26 load violations on the
global routes and put in 36 buffers on 38 nets. After detailed routing and
extraction it left no violator:

.. code-block:: text

   ECO after the repairs, extracted
   worst slack max 0.096
   worst slack min 0.024
   tns max 0.000
   spread 1.003 ns

Sign-off's parasitics, electrical, slack and routing checks passed on that
trial block (setup +0.085 ns at the slow corner, hold +0.024 ns at the
fast corner), and its LEF is committed as the new drop. Run 23 is the
build of the fixed flow.
