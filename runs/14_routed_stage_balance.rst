=====================================================
Run 14: stage balance of the routed flow alone
=====================================================

The clock-tree and global-route hooks balance the arithmetic stages before
routing (run 12), but the routed flow alone still read 1.605 ns of stage
spread against the 1.2 ns rule, in the trial of run 12 and again in the
clean run 13; only the ECO stage's balancing repair brings the block within
the rule (1.041 ns in run 13). This record gives the cause and three
attempts to remove it in the flow. Each attempt started from the clock-tree
or global-route database of run 13, ran to detailed routing at 7 threads (8
were taken by run 13 itself), and was judged by the stage-balance script on
the routed database with the slow-corner SPEF view (wire capacitance x1.12,
propagated clocks). None was judged by sign-off, and none is in the flow.

1 Cause
=======

After routing, the stage with the most slack is peak_div (3.04 to 3.21 ns
in every attempt), and the spread is set by the west end of the look former,
whose worst paths are bound by long wires. In run 13 the worst ifft_s1 path
ends on u_ifft.ifft_s1_im[15], placed 500 um west of its logic cone:

.. code-block:: text

   _66524_ sg13g2_xnor2_1  at x =  756 um   drives 259 um of wire, 66 fF, slew 0.87 ns, 0.735 ns
   _66526_ sg13g2_a22oi_1  at x =  498 um   drives 262 um of wire, 71 fF, slew 0.94 ns, 0.826 ns
   u_ifft.ifft_s1_im[15]   at x =  242 um   capture clock on a level-6 buffer, 0.375 ns before launch

The same wires are in the global routes, where this path read 1.659 ns,
just above the hook's target of 1.658 ns, so it was not repaired. Paths
through short wires gain 0.5 to 0.8 ns from global-route estimates to the
extracted routes; these lose 0.2 ns. The twiddle_s1 stage (1.680 ns) is
bound the same way: a register output (sg13g2_sdfrbpq_1) driving 91 fF.

2 Attempts
==========

=====  ============================================  =============  ==============  ====================
Try    Change                                        Spread at      Spread routed   Cost
                                                     global route   (limit 1.2)
=====  ============================================  =============  ==============  ====================
13     balancing in the clock-tree and global-       0.749 ns       1.605 ns        (run 13 itself)
       route hooks, margin 0.45 ns
14a    as 13, with load repair at global route to    0.753 ns       1.773 ns        398 buffers, 402
       a slew limit of 0.63 ns (75% margin)                                         cells upsized
14b    as 13, with load repair to a wire length      0.813 ns       1.466 ns        3,178 buffers; setup
       of 200 um in both hooks                                                      -0.035 ns at global
                                                                                    route
=====  ============================================  =============  ==============  ====================

Try 14a changed nothing on the binding path: at global route its two wires
were within the slew limit, and peak_div rose to 3.208 ns. Try 14b split the
long wires: ifft_s1 rose to 1.605 ns, but the spread stayed over the rule,
now between peak_div (3.071 ns) and ifft_s1's stores and twiddle_s1
(1.605 and 1.877 ns), for 3,178 more buffers and a setup miss at global
route.

3 Outcome
=========

The routed flow alone does not meet 1.2 ns after three different attempts,
and the flow keeps the hooks of run 13 (try 13). The final block meets the
rule through the ECO stage's balancing repair, with 0.159 ns to spare
(run 13). The cause is placement: registers of the west stages placed far
from their logic cones, whose wires the timing repair before routing does
not see as critical. The stage-balance report shows no stage bound by its
logic depth, so it gives no reason for an RTL change. This stays open.
