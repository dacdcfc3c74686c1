====================
SVE Engine Interface
====================

The SVE engine is seen through four interfaces, each on one die edge. Image
chips enter as azimuth spectra on the spectrum port (west), one velocity record
per chip leaves on the record port (east), control and status sit behind an
APB3 slave (north), and the clock, reset and scan pins enter on the south edge.
Word formats, cycle figures and reset lengths are given once in the SVE Engine
Specification and are cited here by section.


1 Ports
=======

The ports of sve_top are listed below. The reset value is the value that an
output holds while the logic behind it is in reset. All outputs come from
flops, and each port is sampled or launched on the rising edge of its clock.

===========  ===  =====  ========  =====  =====  ==================================
Port         Dir  Width  Clock     Edge   Reset  Meaning
===========  ===  =====  ========  =====  =====  ==================================
spec_valid   in   1      clk_core  west          a word is offered on spec_data
spec_ready   out  1      clk_core  west   0      the engine takes the offered word
spec_sop     in   1      clk_core  west          the offered word is header word 0
spec_data    in   32     clk_core  west          header or sample word
rec_valid    out  1      clk_core  east   0      a record is offered on rec_data
rec_ready    in   1      clk_core  east          the refocus stage takes the record
rec_data     out  80     clk_core  east   0      velocity record
pclk         in   1                north         APB clock
presetn      in   1      async     north         APB reset, active low
apb_psel     in   1      pclk      north         slave selected
apb_penable  in   1      pclk      north         access phase
apb_pwrite   in   1      pclk      north         write when 1, read when 0
apb_paddr    in   12     pclk      north         byte address, bits 1:0 must be 0
apb_pwdata   in   32     pclk      north         write data
apb_prdata   out  32     pclk      north  0      read data
apb_pready   out  1      pclk      north  0      access completes at the next edge
apb_pslverr  out  1      pclk      north  0      access refused
clk_core     in   1                south         core clock
rst_core_n   in   1      async     south         core reset, active low
scan_mode    in   1      static    south         resets straight from their pins
scan_en      in   1      both      south         shift, opens every clock gate
scan_in      in   8      both      south         chain inputs
scan_out     out  8      both      south         chain outputs
===========  ===  =====  ========  =====  =====  ==================================

In functional mode scan_mode and scan_en are held low. The clocks, their
periods and the minimum length of each reset are given in the SVE Engine
Specification, sections 9.1 and 9.3, and the port budgets in section 13.2.


2 Spectrum port
===============

A word is transferred at a rising edge of clk_core at which spec_valid and
spec_ready are both high. spec_ready comes from a flop and does not depend on
spec_valid in the same cycle. Only a word present at a transfer edge is taken,
so the source may change or withdraw a word that has not been taken.

A chip is sent as four header words and 4,096 sample words, with spec_sop high
on the first header word only (SVE Engine Specification, section 2.1). The
source may pause at any word by holding spec_valid low. spec_ready stays high
from the header of a chip to its last sample, and is low between chips under
the conditions of section 6.1 of the specification. Out-of-place and missing
spec_sop are handled as in section 7 of the specification.

A spec_sop that cuts an open chip is the one exception. The engine frames
each word at the edge after the edge that accepts it, and a cutting spec_sop
is then held in the input buffer while the open chip is closed. With
CTRL.ENABLE at 1, spec_ready is therefore low at the second clk_core rising
edge after the edge that accepts the cutting spec_sop, and no word is taken at
that edge. It is high again from the third edge, and the new chip then runs
as any other. A cutting spec_sop that waited in the input buffer before it
was framed makes these edges later by the cycles that it waited there, as
for the counters of section 6.1. A chip opened by spec_sop is open from the
next edge, so a spec_sop on the word right after another spec_sop also cuts.
For example, if spec_sop A cuts a chip and spec_sop B is accepted on the next
word, B waits one cycle while A opens its chip, so spec_ready is low at the
second edge after A and again at the third edge after B. A spec_sop accepted
while no chip is open, including the word after sample 4,095, leaves
spec_ready high. Section 8 lists this as a known departure.


3 Record port
=============

A record is transferred at a rising edge of clk_core at which rec_valid and
rec_ready are both high. Once raised, rec_valid stays high and rec_data stays
stable until the record is taken. rec_valid does not wait for rec_ready, and
rec_ready may stay low for any length of time. Records leave in chip order and
none is dropped. The record layout is given in section 2.3 of the
specification.


4 APB port
==========

The slave follows AMBA 3 APB with apb_pready and apb_pslverr. It starts an
access by the rule of section 8 of the specification, and a transfer without a
wait state runs as listed below, with the cycles numbered from the setup
phase.

=====  ========  ===========  ==========  ==================================================
Cycle  apb_psel  apb_penable  apb_pready  Event at the closing edge
=====  ========  ===========  ==========  ==================================================
1      1         0            0           the slave performs the write, or loads apb_prdata,
                                          and loads apb_pslverr, then raises apb_pready
2      1         1            1           the transfer completes and apb_pready falls
3      1         0            0           setup phase of a following transfer, started as
                                          in cycle 1
=====  ========  ===========  ==========  ==================================================

apb_paddr, apb_pwrite and apb_pwdata must be valid in the setup phase, as APB
requires. A write takes effect at the closing edge of the setup phase, and a
read returns the register value at that edge. apb_prdata and apb_pslverr are
valid while apb_pready is high.


5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide at word addresses. All twelve bits of apb_paddr
are decoded, so an address whose bits 1:0 are not zero is outside the map. The
registers are listed below with their fields. Bits not listed read as zero and
ignore writes.

======  ========  =====  =============  ======  ==========  ==================================================
Offset  Register  Bits   Field          Access  Reset       Meaning
======  ========  =====  =============  ======  ==========  ==================================================
0x000   ID        31:0   ID             RO      0x53564501  block identity
0x004   CTRL      0      ENABLE         RW      1           0 holds spec_ready low from the next chip boundary
0x008   CLEAR     0      CLEAR          WO      0           writing 1 clears CHIPS, RECORDS and FRAMING
0x00C   STATUS    0      CORE_RESET     RO      1           the pclk side sees the core in reset
0x00C   STATUS    1      CLEAR_PENDING  RO      0           a clear is in flight
0x00C   STATUS    2      BUSY           RO, S   0           the correlator holds a chip
0x010   CHIPS     15:0   CHIPS          RO, S   0           chips committed, wrapping
0x014   RECORDS   15:0   RECORDS        RO, S   0           records taken at the record port, wrapping
0x018   FRAMING   15:0   FRAMING        RO, S   0           framing errors, wrapping
0x01C   LAST_ID   15:0   LAST_ID        RO, S   0           chip ID of the last record formed
0x020   RANGE01   11:0   RANGE0         RO, S   0           range offset of surface 0, last record formed
0x020   RANGE01   27:16  RANGE1         RO, S   0           range offset of surface 1, last record formed
0x024   RANGE2    11:0   RANGE2         RO, S   0           range offset of surface 2, last record formed
======  ========  =====  =============  ======  ==========  ==================================================

A chip is committed when its sample 4,095 is accepted, and framing errors are
counted as in section 7 of the specification. A record is formed when it
enters the record port. Its range offsets are in Q3.8, and the bits above each
offset read zero rather than its sign. LAST_ID and the RANGE fields change
together when the last surface of a chip has been fitted. While no earlier
record waits at the record port, this is six clk_core edges before the first
edge at which its record has rec_valid high; while an earlier record waits,
the chip's record first has rec_valid high only after the waiting record is
taken, which can be any number of edges later.

BUSY is high from the cycle in which the correlator starts a chip until the
correlator has drained and the peak search has finished the chip's last
surface. The drain takes a fixed 48 cycles after the correlator's last read,
so BUSY can fall after the last fit. After the last chip, BUSY falls within
15 clk_core cycles after LAST_ID and the RANGE fields of that chip change
(8 cycles at 14 lag units). BUSY is low
while a chip is only being received at the spectrum port or written into the
look memories, and while a record waits for rec_ready, so a BUSY of 0 does not
show that the engine is empty.

5.2 Errors and side effects
---------------------------

An access completes with apb_pslverr high in the cases below, and a refused
write has no effect.

* An address outside the map, including one whose bits 1:0 are not zero,
  which also reads zero.
* A write to a read-only register.
* A write to CTRL or CLEAR while STATUS.CORE_RESET is 1.

A read of CLEAR returns zero without error. A write of 0 to CLEAR.CLEAR does
nothing. STATUS.CLEAR_PENDING rises at the write that requests a clear and
falls once the core has cleared the counters and a snapshot taken after the
clear has been loaded, within 40 pclk cycles of the last write of 1 while the
core runs.

5.3 Snapshot
------------

The fields marked S are read from a snapshot of the core taken in one clk_core
cycle and carried to pclk by request and acknowledge. The snapshot is
refreshed continuously, and section 6.1 gives the age of the snapshot that a
read returns. A read always returns fields of one complete snapshot, also
across a reset of either domain. The fields read zero while the pclk side sees
the core in reset, as section 7 gives, and after either reset they read zero
until a snapshot taken after it has been loaded.


6 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given
below. "Order free" means that either order can occur and both are correct.
Edges are rising edges of the clock named.

6.1 Counting, clear and snapshot
--------------------------------

Each counter counts its event at one clk_core edge, as listed below. A word
that has to wait in the input buffer is counted later by the cycles that it
waits there.

=========  ======================================================================
Counter    Edge at which the event is counted
=========  ======================================================================
CHIPS      second edge after the edge that accepts sample 4,095
FRAMING    second edge after the edge that accepts the word that cuts a chip or
           starts a run of dropped words
RECORDS    first edge after the edge that transfers the record
=========  ======================================================================

A write of 1 to CLEAR clears the three counters at one clk_core edge, the
third after the first pclk edge that follows the writing edge. In silicon it
can be the fourth, as the synchronizer resolves. Events counted before that
edge are cleared and events counted after it are kept. An event counted at
that edge is kept as the first event of the new count, so the counter is 1
after the edge. Release 1.1 lost such an event and left the counter at 0.

A write of 1 to CLEAR while STATUS.CLEAR_PENDING is 1 gives a second clear,
which acts at a later clk_core edge, once the handshake of the pending clear
has finished. STATUS.CLEAR_PENDING then falls within the 40 pclk cycles of
section 5.2 after the later write.

A snapshot is captured at one clk_core edge and holds the counters as they
were counted before that edge, so an event counted at the capture edge goes
into the next snapshot. A read returns one snapshot, which holds every event
counted 20 or more pclk cycles before the edge that ends the read's setup
phase and no event counted after that edge.

6.2 Spectrum and record ports
-----------------------------

The outcomes at the spectrum and record ports are listed below.

=================================================  =================================================================
Case                                               Outcome
=================================================  =================================================================
Header of the next chip while the last look of     Both go ahead. Each pixel uses the shift of its chip, and each
the previous chip is still in the pipeline         record carries the context of its chip.
Pause between looks                                No effect on any pixel latency.
Pause inside a look                                Only the pixels of that look are delayed, each by at most the
                                                   length of the pause (specification, section 6.2).
spec_sop inside a chip                             The chip is cut and discarded, and the new chip opens at that
                                                   word (specification, section 7). No pixel of the cut chip is
                                                   written after the second clk_core rising edge that follows the
                                                   edge accepting the new spec_sop. Frames of an earlier complete
                                                   chip still in the pipeline are kept. spec_ready is low for one
                                                   edge as given in section 2.
spec_sop on the word that would be sample 4,095    The chip is cut as above and nothing is committed. The word is
                                                   header word 0 of the new chip.
Chip sent without spec_sop                         Its words are dropped up to the next spec_sop, counted as one
                                                   framing error.
Words offered between chips while CTRL.ENABLE is   At most two words are taken, then spec_ready stays low. The
0 or no look bank or context entry is free         words are held whether spec_sop is high or not. A held word
                                                   without spec_sop is dropped, and counted in FRAMING, only once a
                                                   chip could start. A held spec_sop opens its chip only when the
                                                   chip can start, so a spec_sop held behind it cuts that chip,
                                                   and is counted, then.
spec_sop inside a chip while CTRL.ENABLE is 0      The cut acts and is counted at once. The new chip is held after
                                                   at most two words and starts when ENABLE returns to 1.
CTRL.ENABLE cleared inside a chip                  The chip completes and gives its record. At most two words of
                                                   the next chip are taken, then spec_ready stays low while ENABLE
                                                   is 0 and the chip starts when it returns to 1.
CTRL.ENABLE cleared and set again inside a chip    No effect, if the 1 has reached the core before the next header
                                                   is offered.
CTRL.ENABLE changed while a header is offered      ENABLE reaches the core within three clk_core cycles of the
between chips                                      writing edge. A header offered in that time is taken or held,
                                                   order free.
rec_ready low for a long time                      At most four chips are held (specification, section 6.1), and at
                                                   most two words of the fifth are taken before spec_ready stays
                                                   low. Records leave in chip order once rec_ready rises, and none
                                                   is dropped.
Record taken in the cycle a new record is formed   Both go ahead. The new record waits in the skid slot or the
                                                   output register.
=================================================  =================================================================

6.3 Registers
-------------

The outcomes at the APB port are listed below.

=================================================  =================================================================
Case                                               Outcome
=================================================  =================================================================
Write to CTRL followed by a read of CTRL           The read returns the written value.
Access at an address whose bits 1:0 are not zero   Refused as outside the map. apb_pslverr is high, a read returns
                                                   zero and a write has no effect.
Write to CTRL or CLEAR while STATUS.CORE_RESET     apb_pslverr is high and the write has no effect.
is 1
Write to CTRL or CLEAR within three pclk cycles    Order free. The write may complete without error. A CLEAR so
after rst_core_n falls                             written has no effect, and a CTRL value so written is kept and
                                                   used by the core after its reset.
Counter clear and counter increment at the same    Both act and the counter is one (section 6.1). In release 1.1
clk_core edge                                      the clear won and the counter was zero.
Write of 1 to CLEAR while STATUS.CLEAR_PENDING     Completes without error. A second clear follows the one pending,
is 1                                               so the counters are also cleared after the later write, and
                                                   CLEAR_PENDING stays 1 until the second clear is done
                                                   (section 6.1).
Read of a counter while it counts                  The read returns a value that the counter held within the age of
                                                   a snapshot before the read (section 6.1). Successive reads never
                                                   go back.
Snapshot captured at the edge at which a counter   The snapshot holds the count before the event, and the next
counts                                             snapshot holds the event.
Snapshot captured at the clearing edge, with an    The snapshot holds the count N before the edge. The next
event counted at that edge                         snapshot holds 1 (0 in release 1.1).
Read of an S field while a snapshot is loaded      Order free. The read returns the old or the new snapshot, whole.
Reads of LAST_ID, RANGE01 and RANGE2 while         Each read returns the fields of one record, the last formed when
records are formed                                 its snapshot was taken. Two reads can return fields of two
                                                   different records.
=================================================  =================================================================


7 Resets at the ports
=====================

The effect of each reset on each port, asserted at any cycle of a transfer, is
listed below. Each reset must last at least the minimum length of section 9.3
of the specification.

==================  ==========================================  ==========================================
Reset               Spectrum and record ports                   APB port
==================  ==========================================  ==========================================
rst_core_n alone    spec_ready, rec_valid and rec_data fall at  Accesses go on. STATUS.CORE_RESET rises
                    once. The word on offer is not taken, and   within three pclk cycles and writes to CTRL
                    every chip in flight and every record not   and CLEAR are refused while it is 1. A
                    yet taken are lost. After the reset the     clear in flight is dropped, and
                    source starts again with spec_sop, and      STATUS.CLEAR_PENDING falls one pclk edge
                    spec_ready rises as in section 9.3 of the   after STATUS.CORE_RESET rises. A read of an
                    specification.                              S field whose setup phase ends at that
                                                                edge or earlier, including a read in the
                                                                pclk cycle after rst_core_n falls, returns
                                                                a snapshot taken before the reset, whole.
                                                                Later reads return zero. CTRL.ENABLE is
                                                                kept.
presetn alone       No effect. Chips, records and counters go   apb_pready, apb_prdata and apb_pslverr fall
                    on. CTRL.ENABLE returns to 1 and reaches    at once and an access under way is not
                    the core within three clk_core cycles.      completed. If apb_psel is still 1 after the
                                                                reset, the access starts again and
                                                                completes with the effect of one access
                                                                made after the reset. A clear in flight is
                                                                made once, at its edge of section 6.1, or
                                                                not at all.
Both together       As rst_core_n alone.                        As presetn alone. STATUS.CORE_RESET falls
                                                                as given below.
==================  ==========================================  ==========================================

STATUS.CORE_RESET falls at the fourth pclk edge after presetn rises while the
core runs, and at the second pclk edge after the third clk_core edge after
rst_core_n rises. In silicon each can be one pclk edge later, as the
synchronizer resolves. After both resets it falls at the later of the two.

Each side of a crossing ignores the other until both reset states have
crossed, so no reset, alone or with the other, in any cycle of a crossing,
makes a clear act that was not written after it.

The outcomes of requests that meet a reset are listed below.

=================================================  =================================================================
Case                                               Outcome
=================================================  =================================================================
APB transfer held with apb_psel high across        The transfer starts again after the reset, while the core is not
presetn                                            yet seen running (specification, section 8). A write to CTRL or
                                                   CLEAR so started completes with apb_pslverr high and has no
                                                   effect, and a read of an S field returns zero. The reset undoes
                                                   a CTRL write made before presetn fell, so CTRL reads 1.
rst_core_n while CTRL.ENABLE is 0                  ENABLE stays 0. After the reset at most two words are taken, then
                                                   spec_ready stays low until 1 is written.
presetn while CTRL.ENABLE is 0 and a chip is held  ENABLE returns to 1, and the held chip starts with its held words
                                                   and gives its record.
rec_ready held low across rst_core_n               The records held and the chips in flight are lost. rec_valid
                                                   falls at once and stays low, whatever rec_ready does, until the
                                                   record of a chip sent after the reset. Both record credits
                                                   return, so four chips are held again before spec_ready stays low.
=================================================  =================================================================


8 Known departures
==================

The departures of the block from the rules above are listed below. Each is
kept in release 2.2.

=================================  ==============================================================
Departure                          Behaviour and remedy
=================================  ==============================================================
spec_ready low inside a chip's     A spec_sop that cuts an open chip makes spec_ready low for one
header after a cut                 clk_core edge (section 2), against the rule that spec_ready
                                   stays high from the header of a chip to its last sample. A
                                   later release can close the open chip and open the new one at
                                   the same edge, so that the cutting word is taken without
                                   entering the input buffer. The context queue must then release
                                   and reuse one entry at a single edge.
=================================  ==============================================================
