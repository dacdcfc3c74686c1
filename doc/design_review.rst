========================
SVE Engine Design Review
========================

The block plan was reviewed before design work began, by independent reads of
the requirements and the plan alone. Each read hunted one kind of failure
across the whole design and worked concrete cases through it, and only faults
shown with a failing case were reported. Findings R1 to R9 came from the first
review, and S1 to S4 from a second review of the plan as fixed. The plan was
changed for every finding, and no target was relaxed. Findings T1 to T9 came
from a review of the pin plan and the spare-cell plan of release 1.1, before
its build (section 2), and U1 to U5 from a review of ECO 1 for release 1.2
(section 3).


1 Findings
==========

The findings are listed below with the run that covers each. Bench runs are
named as in the testbench, and the scripts and reports named are part of the
flow.

===  ============================================  ========  ====================================  ========================
ID   Failing case                                  Severity  Fix                                   Covered by
===  ============================================  ========  ====================================  ========================
R1   Two chips sent back to back with different    high      Three-entry chip context queue,       bench run workload
     IDs and shifts. The second header arrived               filled at the header and emptied
     while the last look of the first chip was               with the record. The shift travels
     still in the IFFT, so that look took the                with the frames, and the centroid
     second shift. With three chips in flight,               shift is stored in the entry.
     the first chip's ID, scales and centroid
     shift were overwritten before its record was
     formed.

R2   A pause of 12 cycles after the last sample    high      A zero frame at each idle look        bench runs pauses and
     of a look left pixel 3 waiting for the                  boundary, later replaced by           latency
     samples of the next look, and it was written            self-draining delay stages (S3). The
     49 cycles after its sample.                             latency formula holds for looks sent
                                                             without a pause inside them.

R3   rec_ready held low for five chip intervals    high      Record credits. A chip enters the     bench run backpressure
     under back-to-back input. Nothing stopped               correlator only with a credit, so
     the correlator or lowered spec_ready, so                the stall reaches the look banks and
     records were lost.                                      then spec_ready.

R4   After reset the input unit was idle, so its   medium    Port registers, skid buffers,         bench run first_transfer
     clock gate stayed closed and spec_ready                 context queue, record register, APB   on RTL and netlist,
     never rose. The APB stage had the same                  slave, synchronizers and handshake    four-state reset
     fault.                                                  flops on the free clock. Only the     simulation
                                                             three datapaths are gated.

R5   A chip whose look 0 shifted to zero gave an   medium    A zero peak gives a contrast of zero  bench runs corner
     all-zero surface with a contrast of 0/0 and             and offsets of zero, in the           (zero_chip) and
     a peak at index 0. The offset of -3 pixels              specification and the model.          first_transfer
     moved both velocities.                                                                        (zero_look0)

R6   After a clear, presetn alone reset the        medium    Level request and acknowledge, each   bench runs clear_resets
     toggle and the core saw a false clear.                  side ignoring the other until both    and resets
     rst_core_n alone reset the receiver and a               reset states have crossed. Writes to
     clear fired after release. A clear written              clk_core controls are refused with
     during the core reset acted after release.              pslverr while the core is in reset.

R7   A saturation stage of about 1.2 ns of logic   medium    Stages of 4.3 to 4.8 ns of logic      stage-balance script on
     had 5.9 ns of slack, against 1.9 ns for a 5             with short steps merged, 0.7 ns of    the trial placement and
     ns twiddle stage. The spread of 4 ns broke              the rule kept for skew and wires,     the routed design (runs
     the 1.2 ns rule.                                        pixel latency restated; the clock-    06 to 13, from run 12 on
                                                             tree and global-route hooks and the   with propagated clocks
                                                             ECO stage speed up the stages that    and slow-corner
                                                             lag by more than the rule.            parasitics); clock
                                                                                                   report for the skew

R8   550,000 plus 753,250 um^2 over a core of      low       Core area from the utilization        floorplan check script
     1,850 x 1,320 um is 53.4%, not 52%.                     formula, with the 1.4:1 ratio on the  on the first placed
                                                             die.                                  database

R9   A_DIN and A_BM need 1.03 ns of hold at the    low       Macro clocks 0.5 to 0.9 ns early,     hold reports at the slow
     slow corner, not 0.85 ns. About 300 write               restated from the read-setup and      and fast corners on
     pins missed hold with the macros clocked 0.5            write-hold margins, and hold          A_DIN, A_BM and A_ADDR
     ns early.                                               repaired at both corners on the       of the routed design
                                                             write pins.                           (runs 06 and 10); from
                                                                                                   run 12 on make sram-hold
                                                                                                   is a check of write-pin
                                                                                                   hold with the read setup
                                                                                                   and lead; SRAM clock
                                                                                                   lead in the clock report

S1   A chip cut by an early spec_sop left a stale  high      The context entry is committed at     bench run framing
     context entry. The next record carried the              the last sample and discarded on an
     ID and scales of the cut chip, and three cut            early spec_sop.
     chips in a row filled the queue and stopped
     the input.

S2   A master began an access in the cycle in      medium    apb_pready resets low, and an access  bench run first_transfer
     which presetn rose. Its setup phase passed              starts whenever apb_psel is 1 and
     while the slave was still in reset, and a               apb_pready is 0, whatever
     slave that starts only at a setup phase                 apb_penable is.
     never completed the access.

S3   A pause inside one look held the delay        high      Each delay stage of the IFFT drains   bench run pauses
     structure, and with it the finished look                its stored differences every cycle,
     before it, so the pixels of that look broke             with separate read and write
     the 48-cycle latency.                                   pointers.

S4   The header fields, the centroid shift and     medium    Formats fixed in the SVE Engine       reference model and
     the sample alignment had no stated number               Specification, section 2.             every record comparison
     format, so the model, the RTL and the                                                         in the bench
     neighbouring blocks could each choose their
     own.
===  ============================================  ========  ====================================  ========================


2 Release 1.1 findings
======================

The pin plan (SVE Engine Specification, section 12.3) and the spare-cell
plan (section 12.5) were reviewed against the requirements and the
specification before the release 1.1 build, on a placement of the new pin
plan and an in-memory run of the spare script. The findings are listed
below with what was done and the run that covers each. T2 is not fixed in
the layout and stays a known weakness of the block.

===  ============================================  ========  ====================================  ========================
ID   Failing case                                  Severity  Fix                                   Covered by
===  ============================================  ========  ====================================  ========================
T1   The spare groups missed the 100 um reach:     high      Groups start 10 um inside the core    make check-floorplan
     the spectrum-port buffers at the west edge              edge, and a grid point inside a       (CI and run 15), which
     were 111 um from a group, and cells along               keep-out moves to its nearest free    holds the reach to
     the look-row keep-outs 104 to 105 um,                   edge instead of being dropped.        105 um
     because groups stayed 30 um inside the core
     and points deep in a keep-out were dropped.

T2   A spare flop cannot always be clocked by a    high      Not fixed in the layout. Section      open: no run covers it
     metal-only change within the fanout, slew               12.5 gives the connection, the leaf
     and balance limits: 476 of 955 leaf nets                capacity and the rule that any such
     already drive eight loads, and the nearest              change is timed again at both
     leaf with room is a median 151 to 298 um                corners before release.
     away in the gated trees and about 960 um
     for pclk.

T3   A spare flop put to use kept its ``spare_``   medium    The chain checks leave out a spare    make check-floorplan and
     name, and the chain checks left out every               flop only while its D is still on     make scan-shift, with a
     spare flop by name, so a used flop off                  its tie.                              spare flop put to use
     every chain would pass.                                                                       off the chains (run 15)

T4   The spare area was 2.36% of the placed        medium    The mix is kept, and the share is     section 12.5 (run 15)
     cell area, above the plan's 1 to 2%.                    stated with the figures of the
                                                             release build. Reach needs the
                                                             extra groups.

T5   The committed LEF carries antenna areas       medium    Kept by intent: the antenna areas     rebuilt check of
     that follow routed lengths and diodes, so               are part of the abstract that the     sign-off (run 15)
     a rebuild that moves no pin can still fail              chip's antenna check reads, so a
     the comparison.                                         change in them is a new drop.

T6   The record pins ended below u_surf's          medium    The record pins are centred on        make port-slacks
     keep-out, up to 900 um from the record                  u_surf's mid-height, beside the       (run 15)
     logic beside the macro, and rec_ready                   record register.
     setup fell from 0.550 to 0.406 ns at
     placement.

T7   The pins sit on the block's own tracks.       low       The integration notes state the       SVE Engine Integration
     Mirrored about the y axis, the north and                grid and the allowed orientations     Notes, section 2
     south pins land 0.18 um off a Metal2                    (R0, MX), and the LEF declares
     track, because the die width is not a                   SYMMETRY X only.
     whole number of tracks.

T8   Section 12.3 gave a wrong reason for the      low       Text and figures corrected from the   section 12.3
     two-track pitch and a u_look1 edge of                   database.
     1,386.06 um, against 1,386.37 um in the
     database.

T9   scan_in[7], scan_out[7], rst_core_n and       low       Not changed: each bus stays whole on  sign-off shift mode and
     scan_mode moved about 480 um further from               the south edge. The paths are timed   make port-slacks
     the logic they serve in the north-east                  in shift mode at 50 ns and the        (run 15)
     corner.                                                 resets against 8.333 ns.
===  ============================================  ========  ====================================  ========================


3 Release 1.2 findings
======================

ECO 1 (SVE Engine Specification, section 14) was reviewed before the
release 1.2 build against the requirements, the specification's sections on
status and counting, the interface and the ECO plan: the RTL and bench
patches, the gate mapping and spare cells of the ECO script, the frozen table
and the goals. The review worked these cases through the plan, cycle by
cycle, and confirmed some of them by simulating the patched RTL:

- an event at the clear edge while a snapshot is captured,
- a second clear while one is pending,
- rst_core_n or presetn in the middle of a clear,
- a counter at 16'hFFFF at the clear edge, with and without an event,
- a spare whose inputs stay tied on another pin.

None of these five cases showed a fault in either release. The capture
takes the counts from before the edge, the clear pulses once for each
handshake, both resets act on the counters and the request asynchronously,
bits 15 to 1 load 0 through their own unchanged gates, and every input of
the five spare cells in use is on a functional net. The findings are listed
below with what was done and the run that covers each.

===  ============================================  ========  ====================================  ========================
ID   Failing case                                  Severity  Fix                                   Covered by
===  ============================================  ========  ====================================  ========================
U1   An ECO that feeds CHIPS with the record       medium    The third case of clear_events now    bench run clear_events
     event and RECORDS with the commit event                 puts a record alone on the clear      and gatesim of sve_eco1;
     passed the whole bench, since the only case             edge, with the commit one edge        fault
     with either event on the clear edge had                 after it, and expects 1, 1 and 0.     counter_events_swapped
     both of them there.                                                                           (run 18)

U2   The ECO script took the clear from pin C of   low       The script finds the clear as the     make eco1-fault, which
     each bit-0 nor3. Synthesis fixes no pin                 one nor3 input whose buffer tree      moves every input of the
     order (the same netlist has the clear on pin            the three counters share, and stops   CHIPS gate off the clear
     A for bits 1 to 5), so a rebuild could wire             otherwise. Equivalence and gatesim    and sees the script stop
     an event term as the clear, found only at               of sve_eco1 catch the miswiring too.  (run 18)
     sign-off.

U3   A clear, a commit and a snapshot capture on   low       The interface's meeting points give   none (the capture edge
     one edge: the interface said the next                   this case for both releases: the      cannot be placed from
     snapshot holds the event, but in release 1.1            snapshot holds N, and the next one    the ports)
     the snapshot holds the count N from before              0 in release 1.1 and 1 in release
     the edge and the next one holds 0.                      1.2.

U4   The frozen table's reason said that the       low       The reason now names what the check   make clock-report and
     clock tree stays as released, but the                   compares. The clock wires are held    make sram-hold on
     clock_tree check compares cells, places and             by routing the changed nets round     release 1.2, and the
     sinks only, and run 17 rerouted 24 clock                every other wire, which left them     nets_rerouted goal
     nets.                                                   unchanged.                            (run 18)

U5   The bench comment of sve_eco1 said that the   low       Corrected.                            none
     design's bench holds eleven runs; the
     patched bench holds twelve.
===  ============================================  ========  ====================================  ========================


4 Release 2.0 findings
======================

Release 2.0's plan was reviewed before its full build against the
requirements, the specification's sections on clocking, gating, scan and
memories, the power analysis of run 19 and the plan of changes: the RTL
with release 1.2's counter rule, a clock tree of sg13g2_buf_8, no new
register-bank gate, derated insertion arcs and the lockstep comparison. The
review worked these cases through the plan against the RTL and the flow:

- a gate that opens in the cycle in which its data arrives,
- scan shift and capture, with scan_en opening every gate,
- rst_core_n or presetn while a gate is closed, and the first cycle after,
- a CLEAR or a snapshot at the edge at which a gate opens,
- the enable's setup at the slow corner from a gate clocked early, and its
  hold at the fast corner,
- a spare flop's clock.

None of the six showed a fault. Each enable comes from flops that reset to
0, and its latch is open while the clock is low, so the edge at which the
group's first data is captured passes. The signals that leave a group keep
its gate open for the edge that clears them. scan_en opens all three gates,
the tree adds only non-inverting buffers after the chains are stitched, and
no register has a clock other than clk_core, pclk or a gate output. The
counters and the snapshot request are on the free clock. Sign-off times the
gate enables at both corners (run 18: setup 1.92 ns or more at the slow
corner, hold 0.67 ns or more at the fast corner), and the spare flops keep
their clock on a tie. The findings are listed below with what was done and
the run that covers each.

===  ============================================  ========  ====================================  ========================
ID   Failing case                                  Severity  Fix                                   Covered by
===  ============================================  ========  ====================================  ========================
V1   The plan gave a buffer distance of 150 or     medium    The tree keeps 100 um. The power      sign-off's electrical
     200 um, but at either distance pclk's root              margin is the one estimated at        check and the power
     buffer drives 32 sinks against the fanout               100 um (41.5 mW and 15.7 mW).         goals (run 20)
     limit of 8.

V2   With the buf_8 tree, the clock-tree stage's   medium    None in the flow. The rule is judged  make stage-balance on
     stage balancing left a spread of 1.405 ns               on the final block after the ECO      the final block and make
     on run 18's placed block, against 0.996 ns              stage's balancing repair, and the     stage-balance-routed
     with buf_16 (u_ifft.ifft_s1 lagging).                   spread before that stage is           before the ECO stage
                                                             recorded.                             (run 20)

V3   Specification section 9.2 put sve_corr_ctrl   low       Corrected: it is on the free clock,   none
     behind the correlator gate, but it is                   where it makes the correlator's
     clocked by clk_core, as it must be to make              enable.
     corr_active.

V4   The ECO stage counted 0.10 ns for each        medium    Each bypass now counts the buffer's   make clock-report and
     bypassed SRAM delay buffer. The buf_8 delay             own delay from the timer.             make sram-hold (run 20)
     buffers take 0.10 to 0.21 ns at the slow
     corner, so three bypasses could carry a
     lead past the 0.9 ns end of its window.

V5   scan_en is held by case analysis in both      low       Not changed in this release. The      none; listed in the
     modes, so the SCE pins and scan muxes are               switch happens with the clocks        README
     never timed for the switch from shift to                stopped on the tester, which the
     capture.                                                shift mode's 50 ns period covers.

V6   The buf_8 tree keeps the tree builder's 515   low       Not tried in this release, since the  none; listed in run 19
     dummy loads (1.37 mW in run 18).                        estimate met both goals without it.

V7   The lockstep comparison runs both releases    low       The check's scope is stated: it       sign-off's timing,
     with the same behavioural clock gate and                proves the function only. The tree,   gatesim, make
     ideal clocks, so it says nothing about the              the SRAM lead and the gate timing     clock-report and make
     new tree.                                               rest on the checks listed.            sram-hold (run 20)

V8   The clock insertion delay changes with the    low       The views are written again from the  sign-off's rebuilt check
     tree (slow 2.934 to 2.979 ns, fast 1.474 to             release 2.0 block, and the            of the LEF and pin
     1.427 ns at the clock-tree stage), so the               integration notes give its figures.   order, make check-views
     release 1.2 views and notes no longer hold.                                                   (run 20)
===  ============================================  ========  ====================================  ========================


5 Release 2.1 findings
======================

Release 2.1's plan was reviewed before its full build against the
requirements, the specification's sections on clocking, gating, scan,
memories and floorplan, runs 19 and 20, and the plan of changes: register-bank
gates on the free clock, a trunk and H-tree to 4 x 4 regions, gate clones
per region, leaves built below the gates by the tree builder, and SRAM clock
pins on the region taps. The figures come from the kit's Liberty and from
run 20's placed block cut into the planned regions. The review worked these
cases through the plan:

- the trunk's delay to the nearest and the farthest region at both corners,
  and the skew that it leaves for the leaves,
- a gate clone whose enable flop stands in another region,
- a bank gate that opens in the cycle in which its data arrives, and one
  that must close in the cycle after its last load,
- scan shift and capture, with scan_en opening every gate and clone,
- rst_core_n or presetn while a bank gate is closed, and the first cycle
  after,
- the SRAM lead at both corners from the tap, and write hold at the fast
  corner,
- a spare flop clocked by a metal-only change from its reserved load.

The trunk itself is matched: every tap lies 2,439 um of trunk from the pin,
and the trunk leaves about 0.53 ns of the 0.7 ns for the leaves at the slow
corner. The findings are listed below with what was done and the run that
covers each. The figures after the fixes are from the clock-tree stage of
the new netlist (placement parasitics) unless the entry names run 23, whose
figures are those of the final block.

===  ============================================  ========  ====================================  ========================
ID   Failing case                                  Severity  Fix                                   Covered by
===  ============================================  ========  ====================================  ========================
W1   The tree builder builds each net below a      high      The project builds the leaves: a      make clock-report
     gate on its own and never balances one                  buf_8 beside every gate and branch    (run 21)
     against another. Small clones arrive                    cell, then two levels of clusters of
     0.35 ns after the tap and 553-sink nets                 at most eight, the same three levels
     1.00 ns, about 0.82 ns of skew against 0.7.             under every gate. Skew 0.357 ns at
                                                             the clock-tree stage, 0.489 ns on
                                                             the final block of run 23.

W2   With buf_8 repeaters every 240 um the         high      buf_16 on the trunk with a buffer     make clock-report and
     trunk takes 1.42 ns to the taps, and the                every 600 um. Mean insertion          its late_clock_root
     mean insertion comes to about 2.6 ns                    2.259 ns at the slow corner at the    fault (run 21)
     against the 2.4 ns bound.                               clock-tree stage, 2.087 ns on the
                                                             final block of run 23.

W3   A region tap drives up to 17 gate loads       high      One tap for every eight loads, at     sign-off's electrical
     once the bank gates come, beyond the                    most four a region, all on the last   check of fanout (run
     fanout limit of 8 that sign-off applies to              trunk node, so every tap stands at    21); the hook stopped
     clocks. Twelve gates for the spec_in                    the same level. spec_in takes one     on a planted ninth
     entries would make it worse.                            gate a field (four, 192 flops). The   load
                                                             hook stops on any clock net above
                                                             eight loads.

W4   window_taps has no load enable: it shifts     high      Not gated. The plan's largest         make lockstep (run 21)
     at every correlator edge, and run 19's                  saving is dropped, and the
     46% is its toggle rate. A gate on the                   remaining banks are worth at most
     stream's valid would freeze the window                  3.7 mW.
     for the last 51 pixels of a pass.

W5   Port registers on small free branches         medium    The equal depth of W1. Port           sign-off's clock item
     arrive up to 0.47 ns before the mean,                   registers lie within 0.174 ns of the  at every corner (run 21)
     beyond sign-off's 300 ps window.                        mean at slow at the clock-tree
                                                             stage, and within 0.225 ns in
                                                             sign-off's port skew of run 23.

W6   SRAM pins on the tap lead by 0.76 to 0.94     medium    A buf_8 of their own at the gate      make clock-report and
     ns at slow, past 0.9 ns, and no step can                level gave 0.58 to 0.69 ns at the     make sram-hold (run 21)
     lower a lead. At the fast corner 0.30 to                clock-tree stage but 0.45 to 0.51 ns
     0.38 ns, against 0.40 ns of data hold.                  routed. The pins stay on the tap,
                                                             and the ECO stage sets the lead on
                                                             the routed block: 0.532 to 0.853 ns
                                                             at slow in run 23. Write hold is
                                                             repaired at both corners (0.024 ns
                                                             left at fast).

W7   No free-clock leaf exists in several          medium    Free-clock leaves take at most seven  the tree's own
     regions, and a leaf kept only for a                     loads, so every one has a slot, and   measurement at the
     spare flop would be a dummy load.                       each group's nearest slot is          clock-tree stage;
                                                             measured. 28 of 123 groups have one   specification section
                                                             within 100 um, the median is 248 um   12.5. Open.
                                                             (run 23).
                                                             The rest need base layers.

W8   A clone far from its enable flop: setup       none      None. Sign-off times every clone's    sign-off's gating checks
     holds by about 4.4 ns at slow, hold by                  enable at both corners.               at both corners (run 21)
     0.08 ns at fast with no logic.

W9   A bank gate must pass the edge of its         none      results_shift's enable counts the     make lockstep with the
     first load and stop after its last. The                 shifts left after a hand-over         register comparison and
     latch-based gate does, provided the                     (results_pending), look_rdata_q's is  its second fault (run 21)
     enables are exact.                                      a flop of the read in the cycle
                                                             before.

W10  Chains cross clones whose depths differ,      low       The equal depth of W1. scan_en        make scan-shift and
     which costs shift hold. The scan_en                     reaches every clone's SCE from the    sign-off's shift-mode
     switch stays untimed (V5).                              nearest scan_en net with a free       hold (run 21); V5 open
                                                             load.

W11  A reset while a bank gate is closed.          none      No gated bank has a reset, no bank    make reset-xcheck and
     Holds: every new enable flop resets                     is read before it is written after    the lockstep's resets
     asynchronously.                                         a reset, and the enable flops reset   with every bank gate
                                                             to known values.                      closed (run 21)

W12  Without window_taps the power goals rest      medium    The tree's estimate at the typical    sign-off's power goals
     mostly on the tree.                                     corner with default activity fell     (run 21)
                                                             from 22.7 to 13.6 mW on run 20's
                                                             netlist.

W13  Six region centres and one H-tree node lie    low       Nodes and taps move to the nearest    the routed block's
     inside macros.                                          free edge of the keep-out.            placement check (run 21)
===  ============================================  ========  ====================================  ========================
