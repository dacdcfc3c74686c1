====================================
Run 07: Rebalanced arithmetic stages
====================================

The stage-balance script failed at placement with a spread of 2.82 ns (run
03) and at 2.92 ns on the routed design of run 06. The IFFT stages had the
least slack and the intensity, Doppler and peak-search stages the most.

1 Changes
=========

The RTL was changed in the IFFT, intensity, Doppler and peak-search units,
with no stage added, so the pixel latency constant stays 27 and the record
latency 12,414 cycles.

- Each butterfly is one adder: the rounding increment enters as a carry, and
  the single input pair that rounds past the 18-bit top is found beside the
  adder.
- The stage-1 and stage-2 stores are read through one-hot selects set one
  sample ahead.
- The twiddle products are split into upper and lower partial sums across
  their two stages, with rounding by a half and a cleared bit 0 on a tie, and
  saturation at the input of stage 3.
- The intensity squares are split into six-bit partial products, registered
  in stage 1 and summed in stage 2.
- The second divide step of the centroid shift is formed for both outcomes of
  the first.
- The peak search scales by 49 in one step.

The bench passed all runs after each change, with every pixel, surface and
record compared with the model. Mutants caught were 28 of 30 and 17 of 20 in
control logic, and coverage 99.9% of lines and 99.2% of branches.

2 Results
=========

The table below gives the worst setup slack of each group at placement (slow
corner, placement parasitics), before and after, with the peak search's
running sum and divide registers counted as groups of their own.

==============  =========  =========
Group           Before     After
==============  =========  =========
ifft_s1         0.797      1.506
ifft_s2         0.595      1.886
twiddle_s1      0.302      1.506
twiddle_s2      0.981      2.201
ifft_s3         1.267      1.789
ifft_s4         1.038      2.375
intensity_s1    1.062      2.664
intensity_s2    3.126      2.972
intensity_s3    2.491      2.434
doppler_s1      2.074      2.992
doppler_s2      1.460      1.489
doppler_s3      1.697      1.486
peak_s1         2.781      2.698
peak_s2         2.385      2.681
peak_run        -          2.047
peak_div        -          3.114
peak_cdiv       -          2.154
lsq_s1          1.750      2.220
lsq_s2          1.950      2.541
lsq_s3          1.710      2.000
lsq_s4          1.602      2.554
Spread          2.82       1.628
==============  =========  =========

.. code-block:: text

   spread 1.628 ns, limit 1.2 ns
   STAGE BALANCE FAIL

3 Routed
========

The rebalanced RTL was then taken through the flow to detailed routing
(commit fb874ef), which converged to 0 violations. Extracted with the kit's
RC rules at nominal and timed by the project's own session, not by sign-off,
it gave the figures below.

.. code-block:: text

   worst slack max 0.35
   worst slack min 0.01
   tns max 0.00
   spread 2.033 ns, limit 1.2 ns
   STAGE BALANCE FAIL

The routed spread is 2.03 ns, against 2.92 ns for the RTL of run 06. The
lowest group is ifft_s1 at +1.27 ns and the highest peak_div at +3.31 ns and
doppler_s1 at +3.13 ns.

4 Open
======

The spread is still over the limit. Groups whose RTL was not changed moved by
up to 1.6 ns between placements, because much of each path is buffering on
high-fanout nets that placement does not repair, so a figure at placement
carries that much noise. The rebalanced RTL has not yet been run
through the full sign-off: the sign-off figures in run 06 and in the README
are from the RTL of commit e66c842. One new mutant survives in the IFFT's 18-bit
saturation detect (survivor 21), which no legal input reaches, since 16-bit
samples never grow past about 46,345 in any stage.
