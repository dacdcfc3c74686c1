========================
SVE Engine Design Review
========================

The block plan was reviewed before design work began, by independent reads of
the requirements and the plan alone. Each read hunted one kind of failure
across the whole design and worked concrete cases through it, and only faults
shown with a failing case were reported. Findings R1 to R9 came from the first
review, and S1 to S4 from a second review of the plan as fixed. The plan was
changed for every finding, and no target was relaxed.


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
