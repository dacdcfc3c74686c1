=======================================
Run 01: Trial synthesis at 21 lag units
=======================================

The full engine was synthesized at the planned 21 lag units with the flow's
settings of commit ee10a2b (hierarchical synthesis, lag units kept). The
sign-off size check (``signoff run signoff/sve.toml --only size``) reported
the following figures.

.. code-block:: text

   PASS  size         2 of 2 items passed, 7 s
           pass cells: 53425 cells (at most 90000), buffers and ties aside; 60000 planned
   figures: synth_cells=63603 logic_cells=53425 registers=6036

The table below gives the cell counts that decided the lag-unit count. The
per-unit figure is from the synthesis statistics of one lag unit, less its
buffers.

=============================  ==========
Item                           Cells
=============================  ==========
Logic cells at 21 lag units    53,425
One lag unit                   about 730
Estimate of the requirements   about 30,000
Logic cells at 14, projected   about 48,300
Logic cells at 28, projected   about 58,500
=============================  ==========

1 Diagnosis
===========

The engine is about 1.8 times the estimate. The lag units are about 29% of
it. The rest is the 16-point IFFT (about 9,000 cells, most of them in the four
butterfly stages and the shift-and-add twiddle products), the intensity
squares, the estimator's multiplies and divides, and the 6,036 registers. The
kit has no flip-flop without a reset pin, so every register is a
reset-capable scan flop.

2 Decision
==========

LAG_UNITS was set to 14, the count within 14 to 28 whose cell count comes
nearest the estimate. A pair then takes P = 4 passes, so the chip interval
becomes 4 x 3 x 1,024 = 12,288 cycles and the record latency grows by
3 x 1,024 cycles. Both stay inside the specification's limits at four passes
(12,400 and 12,800 cycles), but the locked goals of 9,300 and 9,600 cycles
hold at 21 units only. They stand in signoff/pending with the measured
figures.

3 Not checked
=============

The projected counts at 14 and 28 units are scaled from one lag unit, not
synthesized. Run 03 gives the synthesized count at 14.
