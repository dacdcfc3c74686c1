=============================
SVE Engine Integration Notes
=============================

The SVE engine is delivered as one hard block, sve_top, for the SAR processor
chip. It sits between the focusing core, which feeds its spectrum port on the
west edge, and the refocus stage, which takes its records on the east edge. The
housekeeping processor reaches its registers over APB3 on the north edge. The
block is specified in the SVE Engine Specification, and its ports and
registers in the SVE Engine Interface.


1 Views
=======

The views handed over are listed below. The make flow builds all of them from
a clean checkout.

===============  ==========================================================
View             Content
===============  ==========================================================
GDS              final layout of the block
LEF              abstract with pins, supply straps and routing obstructions
Netlist          Verilog netlist after routing, with the scan chains
Liberty          timing models at the slow corner (1.08 V, 125 C) and the
                 fast corner (1.32 V, -40 C)
SPEF             parasitics extracted from the routed block
SDC              constraints for each mode, func and shift
Pin order        pins of each edge in placement order, with layer and
                 position
Model            bit-exact NumPy model of the engine, from spectrum words to
                 records
===============  ==========================================================


2 Neighbouring blocks
=====================

The number formats of the SVE Engine Specification, section 2, are the
interface definition of the block. The focusing core must send the header
fields and the samples in those formats, including the sample alignment and
the units of both scales. The refocus stage must read the records with the
same definitions of the velocities, the centroid shift and the peak quality.
Both neighbours can use the model to check their side.

The refocus stage books its memory window from the record latency, which is a
constant (SVE Engine Specification, section 6.3). The focusing core must start
every chip with spec_sop. A chip that it cuts short gives no record, and the
next record carries the ID of the next complete chip.


3 Supply
========

The supply pins of the block (VDD and VSS) are its TopMetal1 straps, 4 um
wide at a pitch of 75.6 um, which run south to north over the whole core. The
block leaves TopMetal2 free for the chip, whose TopMetal2 straps are expected
to run west to east and connect to the block where they cross its TopMetal1
straps.

The static IR drop of the block is analysed with the supply fed at those
crossings, with the chip's TopMetal2 straps of each rail 150 um apart. The
drop of 2.5% on each rail at this level is held under that assumption, and
the routed block drops 0.08% (0.97 mV) on the worse rail there (sign-off
run 11). A wider pitch on the chip must be checked again against the
block. The drop of the chip grid above the block adds to it and comes out of
the chip budget.


4 Clocks and resets
===================

clk_core must be the clock of the focusing core and of the refocus stage,
because both ports are synchronous to it. pclk comes from the housekeeping
processor and is asynchronous to clk_core. Neither clock is divided inside the
block. Their periods are given in the SVE Engine Specification, section 9.1.

rst_core_n and presetn are active low and can be asserted at any time, alone
or together, with no order between them. Each must be held for at least its
minimum length (SVE Engine Specification, section 9.3). The block releases
each through its own synchronizer.


5 Port budgets
==============

The port budgets of the SVE Engine Specification, section 13.2, are the time
that the chip may use outside the block, counted from the mean clock arrival.
The spectrum budget allows for the focusing core launching from its last stage
and the bus crossing half the die. Each port is timed with a sg13g2_buf_4
driver and a 10 fF load. The SDC of each mode carries these budgets, and the
Liberty models show the time that the block uses inside.


6 Scan
======

The block has eight scan chains (SVE Engine Specification, section 10). The
scan pins are on the south edge, and their settings in each mode are listed
below.

==========  =========  =======  =====================================
Mode        scan_mode  scan_en  Clocks
==========  =========  =======  =====================================
func        0          0        clk_core and pclk at their own rates
shift       1          1        both at 50 ns
capture     1          0        both at 50 ns
==========  =========  =======  =====================================

Capture runs under the constraints of the shift mode. Chain 7 holds the pclk
flops only, so the chip can keep the two clock domains apart in its
chains. The chain lengths are reported with the netlist.
