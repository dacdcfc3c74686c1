================================================
Run 03: Placement and clock tree at 14 lag units
================================================

The engine at 14 lag units (commit 070a9df for the clock hook, RTL of commit
e66c842), through synthesis, floorplan, placement and clock tree synthesis.
Timing is taken in sign-off's functional view at the slow corner: scan pins
held by case analysis, port budgets from the mean clock arrival, placement
parasitics.

1 Placement
===========

Synthesis gave 48,531 cells (flow count) and 735,768 um^2 of standard cells,
so the die shrank to 2,032.13 x 1,451.52 um for 51.8% planned utilization
(53.3% measured on the floorplan database).

.. code-block:: text

   worst slack max 0.22
   tns max 0.00
   worst slack min -0.53

The floorplan check (scripts/check_floorplan.py) passed every item, with
eight chains of 765 to 766 clk_core flops and one of 145 pclk flops. The
early sign-off run passed lock, sdc, constrained and exceptions in both
modes. The stage-balance script failed with a spread of 2.82 ns
(twiddle_s1 at +0.30 ns, intensity_s2 at +3.13 ns). The placed design is
shown below.

.. image:: images/03_placed.png
   :width: 600

2 Clock tree
============

The first tree balanced the SRAMs against the registers with chains of up to
18 delay buffers. Timed with the tree built, the only setup misses were SRAM
reads into the correlator's capture flops:

.. code-block:: text

   worst slack max -0.25
   tns max -1.26
   u_corr_ctrl.look_rdata_q[7]$_DFF_P_/D   10.13   10.37   -0.25 (VIOLATED)

The clock hook was then changed to bypass six delay buffers on each macro
branch (18 in all), which clocks the SRAMs about 0.7 ns ahead of the
registers as planned. The second tree gave the figures below.

==================  ============  ============
Figure              First tree    SRAMs early
==================  ============  ============
Setup WNS           -0.25 ns      +0.18 ns
Setup TNS           -1.26 ns      0
Hold WNS            +0.02 ns      +0.02 ns
Worst endpoint      look_rdata_q  twiddle_s1
==================  ============  ============

The worst setup path is now inside the IFFT twiddle stage, the same stage
that the stage-balance script shows as the slowest.
