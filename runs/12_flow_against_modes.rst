=====================================================
Run 12: the flow timed as sign-off times the block
=====================================================

Run 11 passed every sign-off check, but the flow behind it differed from
sign-off in three ways. Its sessions read the functional SDC with the scan
pins free, so scan_en and the reset trees showed up to 0.5 ns of setup miss
on SCE and RESET_B endpoints that no sign-off mode has, and repair spent
cells on them. Its repairs saw nominal wire capacitance at every corner,
while sign-off reads the slow corner with 12% more and the fast corner with
12% less. And the stage balance came only from the ECO stage, measured on
the nominal extraction with ideal clocks.

1 Stage balance as sign-off would read it
=========================================

The stage-balance script of run 11 read the flow's nominal extraction and
left the clocks ideal. Read again on sign-off's slow-corner parasitics of the
same block, with the wire capacitance scaled as sign-off scales it, the
spread was over the rule:

.. code-block:: text

   ifft_s1              346        1.783  u_ifft.ifft_s1_im[15]$_DFFE_PP_/D
   peak_div              64        3.118  u_peak.peak_div_den[23]$_DFFE_PP_/D
   spread 1.334 ns, limit 1.2 ns
   STAGE BALANCE FAIL

The stage that lags is wire-bound, not deep: its worst path drives 76 fF
from a sg13g2_nand4_1 with a slew of 1.37 ns, which repair left alone
because the path had slack. The script now loads the block with propagated
clocks and reads the slow-corner SPEF view, as sign-off times it.

2 Changes
=========

- The functional SDC sets scan_mode and scan_en to 0 in every session, as
  sign-off reads it. The shift mode is repaired for hold under the shift SDC,
  read over the functional one in the clock-tree hook and in the ECO stage.
- Every repair sees the corners' wire capacitance: the clock-tree and
  global-route hooks set the platform's estimates again per corner (slow
  x1.12, fast x0.88), and the ECO stage scales its own extraction the same way.
- The clock-tree hook and a new global-route hook balance the arithmetic
  stages by the ECO stage's method (extra setup uncertainty at the clock pins
  of the stages that lag, for one setup repair), with a margin of 0.45 ns. The
  ECO stage keeps it with a margin of 0.6 ns.
- The outline is fixed at its RTL freeze values, and the procedures shared by
  the clock hook and the ECO stage are in one file.

3 Two failures on the way
=========================

With scan_en constant in both SDCs, placement repair left it unbuffered: the
global router warned of a net of 5,665 terminals, and each antenna check on
it took about ten minutes, so global routing ran for over an hour before it
was stopped.

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 5665 terminals.

The placement hook now lifts the case analysis of scan_en and scan_mode for
the load repair of that session, so both get their buffer trees. Sign-off
checks fanout, slew and capacitance on every net, whatever its case.

The global-route hook first read the functional SDC again over the
constraints that the clock-tree stage had written. The timer crashed at its
first update:

.. code-block:: text

   Stage slacks, before balancing
   Signal 11 received
    2# sta::dbNetwork::vertexId(sta::Pin const*) const
    4# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The hook now keeps the constraints of the clock-tree stage, and the
shift-mode hold repair runs in the clock-tree hook and the ECO stage, which
read both SDCs in a fresh session.

4 Result up to global route
===========================

The balance held through global routing, with no overflow. The table gives
the stage spread at each step (slow corner, scaled wire capacitance).

==========================  ==============  ==============  ===============
Step                        Spread before   Spread after    Worst setup
==========================  ==============  ==============  ===============
Clock-tree hook             2.217 ns        1.046 ns        +0.06 ns
Global-route hook           0.922 ns        0.749 ns        +0.020 ns
==========================  ==============  ==============  ===============

In the clock-tree hook the shift-mode hold repair found 6 scan-data
endpoints under the 0.15 ns margin and inserted 3 buffers.

5 Result after routing and the ECO stage
========================================

The same trial went on through detailed routing and the ECO stage, with the
ECO stage of the commit that carries this record up to the change that
follows (load repairs without the capacitance margin). Figures are from the
project's own session on the routed block at the slow corner with scaled
wire capacitance and propagated clocks, not from sign-off.

==========================  ==============  ==============  ==============
Step                        Stage spread    Worst setup     Worst hold
==========================  ==============  ==============  ==============
Routed, before the ECO      1.605 ns        -               -
After the ECO stage         1.030 ns        +0.322 ns       +0.093 ns
==========================  ==============  ==============  ==============

Routing alone lost the balance again: one register of ifft_s1
(u_ifft.ifft_s1_im[15]) is driven by a sg13g2_a22oi_1 into 71 fF and its
capture clock comes 0.375 ns early, which gives ifft_s1 alone 1.439 ns;
repair_design reported it as unable to repair. The ECO stage's balancing
repair brought the spread to 1.030 ns. The routed flow alone therefore does
not meet 1.2 ns; the ECO stage is still needed for it, and this stays a
known weakness.

The ECO stage's load repair left two capacitance misses against the Liberty
limit of 0.30 pF: the Q pin driving rec_data[55] (0.32 pF) and the input
buffer of scan_in[5] (0.30 pF). The ECO stage now repairs loads with the
flow's 15% capacitance margin. On this trial block the project's own checks
passed (stage balance 1.030 ns, clock report at both corners, SRAM write-pin
hold with 0.305 ns slow and 0.108 ns fast, scan shift through the 8 chains of
5,661 flops, four-state reset check, floorplan and scan check); the view
check failed at the slow corner on rec_data[56] (11.8 ps against a tolerance
of 10 ps), because the Liberty writer re-timed every clock-to-output table
at the first template's loads. Each table is now timed at its own load
index. No sign-off run was made on this trial block; the clean run that
follows (run 13) is judged by sign-off.
