=====================================================
Run 10: Port buffers at their pins, and the ECO stage
=====================================================

The frozen RTL (commit fb874ef) was taken from synthesis to GDS with three
changes to the flow, each aimed at a miss of runs 06 and 09, and the whole
sign-off command was run on the result in both modes at the three corners.

1 Changes
=========

- flow/port_buffers.tcl (PRE_RESIZE_TCL) moves every output buffer that
  buffer_ports added to the core edge beside its pin before placement
  repair (122 buffers). In run 09 the placer had left record-port output
  buffers up to 1,231 um from their pins. Placement repair then buffered the
  long nets inside the block (74 capacitance repairs, 152 buffers in 99 nets).
  A first try that moved the input buffers as well put the scan_en buffer on
  the south edge, and scan_en then missed its budget by 0.45 ns at the clock
  tree stage, so input buffers stay where the placer puts them.
- CAP_MARGIN = 15 in flow/config.mk: load repair keeps 15% in hand, since
  sign-off's extracted loads came out above the flow's estimates (u_look3
  B_DOUT[18]: 85.8 fF against 64 in run 09).
- The ECO stage (make eco, flow/eco.tcl) on the routed and filled block,
  judged on the block's own extraction with the kit's RC rules at nominal:

  - load repair (6 buffers on 5 nets over the fanout limit);
  - one clock buffer beside any register that the tree hung on a trunk net
    (one register here; two in run 09 broke the 150 ps clock slew);
  - stage balance (R7): the stages that lag the best stage by more than
    1.2 ns get 0.3 ns more than that as extra setup uncertainty at their
    registers' clock pins for one setup repair (230 cells upsized, 87 pin
    swaps), which took the spread from 2.01 to 0.86 ns in the ECO's own
    timing;
  - hold repair with 0.1 ns of margin (105 buffers) and setup repair with
    0.1 ns;
  - a full global and detailed route of the repaired placement, antenna
    repair, fill, and the flow's final report and GDS as the flow variant
    'eco', which sign-off and the views read.

  An incremental route of only the changed nets was tried first, on the
  database of run 09, and failed twice: the router refused as
  non-orthogonal (DRT-1010) wires that it had written itself at SRAM pins
  and block pins, 79 nets in two rounds, and once those were cleared, 4,765
  pins of moved and resized cells lay outside their old guides (DRT-0206).
  The full route took about 15 minutes on 8 threads and ended with 0
  violations.

2 Flow
======

Global routing had no overflow (Metal2 46.0%, Metal3 42.4%). Detailed
routing of the flow converged to 0 violations in 18 minutes. The ECO's own
timing on the extracted result was +0.266 ns setup and +0.057 ns hold at
nominal RC, with a stage spread of 1.141 ns.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL sve (not signed off): 25 passed; failed: slack, electrical;
   open: goals

Setup, hold, slew, capacitance and fanout were met in both modes at every
corner: setup +0.225 ns at the slow corner, hold +0.061 ns at the worst
corner. Slack and electrical failed only on the pending rows of runs 06 and
09, which no longer matched anything ("nothing fails under the pending row:
remove the row"); those rows are now dropped. The clocks check passed, with
no clock pin over 150 ps. DRC passed (density not checked), and LVS,
antennas, IR drop (0.080%, 0.97 mV), gate-level simulation, equivalence,
crossings, coverage (99.9% and 99.2%) and mutants (93.3%, 85.0% in control)
passed. Power in the workload was 50.9 mW. Only the two cycle goals stay
open, as in every run at 14 lag units.

The project's own checks on this database:

.. code-block:: text

   spread 1.095 ns, limit 1.2 ns
   STAGE BALANCE PASS
   scan-shift PASS: 8 chains, 5661 flops, 3282 shift cycles (117 s)
   reset-xcheck PASS: control outputs known after reset (1 s)
   floorplan and scan targets met
   clk_core   slow        5516     2.420     2.603     2.787     0.367
   u_surf.u_macro/A_CLK         arrival  2.251 ns, lead  0.353 ns
     lead outside 0.50 to 0.90 ns
   CLOCK REPORT FAIL

Hold on the SRAM write pins (make sram-hold, from the flow's own final
extraction) is met at both corners:

.. code-block:: text

   slow  worst A_DIN  0.220 ns  u_look1.u_macro/A_DIN[15]
         worst A_BM   0.271 ns  u_look0.u_macro/A_BM[22]
         worst A_ADDR 0.244 ns  u_surf.u_macro/A_ADDR[8]
   fast  worst A_DIN  0.112 ns  u_surf.u_macro/A_DIN[5]
         worst A_BM   0.137 ns  u_look0.u_macro/A_BM[22]
         worst A_ADDR 0.104 ns  u_surf.u_macro/A_ADDR[8]

The clock report failed on the SRAM clock lead: the looks lead the mean
register arrival by 0.50 to 0.53 ns and u_surf by only 0.35 ns at the slow
corner, against the specification's "about 0.7 ns" (taken as 0.5 to 0.9 ns).
The clock hook bypasses six delay buffers on each macro branch; u_surf sits
at the east end of the tree, where its branch starts later. Its first run
also counted the SRAM clock pins as registers, which read as 0.717 ns of
skew; the SRAMs are now left out of the register arrivals (0.367 ns).

Run 11 adds the SRAM clock lead to the ECO stage.
