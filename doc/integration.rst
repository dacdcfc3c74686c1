=============================
SVE Engine Integration Notes
=============================

The SVE engine is delivered as one hard block, sve_top, for the SAR processor
chip. It takes image chips from the focusing core on its spectrum port at the
west edge and hands one velocity record per chip to the refocus stage on its
record port at the east edge. The housekeeping processor reaches its
registers over APB3 at the north edge, and the core clock, core reset and
scan pins enter at the south edge. The function is given in the SVE Engine
Specification and the ports and registers in the SVE Engine Interface. The
number formats of the SVE Engine Specification, section 2, are the interface
definition towards both neighbours. The record latency that the refocus
stage books its memory window from is defined in its section 6.2 and given
for each lag-unit count in section 6.4.

Every figure below comes from the routed block of run 26 (release 2.3), the
block after the ECO stage that the hand-off views are written from, unless
it names another run. Port slacks are from make port-slacks on that block,
one corner a session, with the SPEF view of the corner and the mode's SDC with its 5% OCV
derates. Against sign-off's worst port slacks of run 16, this report gave
spec_ready setup 1.717 ns against 1.815 ns, and apb_prdata hold at the fast
corner 0.172 ns against 0.171 ns.

Release 2.3 (run 26) is release 2.2's RTL built again with antenna diodes
at every net that crosses an SRAM's edge (SVE Engine Specification, section
12.4), and a larger setup margin in the ECO stage's last repair. The chip
takes a new GDS, netlist, Liberty, SPEF and SDC from it. Its LEF differs
from release 2.2's only in the antenna gate area of spec_data[21] (0.1807 to
0.1092 um2). Every pin shape, the outline and the obstructions are
unchanged, and the pin order view is the same byte for byte. Release 2.2's
layout breaks the kit's antenna rule inside u_look0 by the strict check of
section 9 (two gates at a metal ratio of 250.0 on Metal3 against 200), and
release 2.3 replaces it. Release 2.3 is signed off
(run 26).

Release 2.2 (run 23) is release 2.1 built again with two changes. The
status snapshot holding registers have no reset (SVE Engine Specification,
section 9.4), and the ECO stage repairs loads once more on the global routes
of its re-route. The chip takes a new GDS, netlist, Liberty, SPEF and SDC
from it. Its LEF differs from release 2.1's only in the antenna areas of 27
pins. Every pin shape, the outline and the obstructions are unchanged, and
the pin order view is the same byte for byte.

Release 2.1 is a new base-layer build with release 2.0's function, outline,
pins, pin order and interface (SVE Engine Specification, sections 9.2 and
9.5). Its clock tree is the project's own, with a trunk to one tap per
region, a clone of each clock gate in every region that it serves and leaf
buffers below the gates, and it has no dummy loads. Seven register banks
that hold their value in most cycles have clock gates of their own. The
chip takes a new GDS, netlist, Liberty, SPEF and SDC from it, with new clock
insertion delays (sections 4 and 10.1) and the power of section 3. Its LEF
differs from release 2.0's only in the antenna areas of 25 pins. Every
pin shape, the outline and the obstructions are unchanged, and the pin
order view is the same byte for byte.

Release 2.1 is not signed off. Its sign-off run found one Metal2 notch on
an internal net (DRC rule M2.b) and one spare tie net that the parasitic
extraction reads as open, though the routing and LVS checks find it whole
(run 21, section 6). Release 2.2 is signed off (run 23), and neither
item recurs in its build.

Release 2.0 is a new base-layer build with release 1.2's function, outline,
pins, pin order and scan chains, and a clock tree of sg13g2_buf_8 in place of
sg13g2_buf_16 (SVE Engine Specification, section 9.5). The chip takes a new
GDS, netlist, Liberty, SPEF and SDC from it. Its LEF differs from release
1.2's only in the antenna areas of 25 pins, because the cells at those pins
changed with the new build. The clock roots are now sg13g2_buf_8, which
halves the gate area at clk_core (2.9016 to 1.4508 um2) and pclk (1.4508 to
0.7254 um2). Repair chose a larger input buffer on 16 inputs (spec_data,
spec_sop and scan_in bits, 0.1092 to 0.1807 um2, and rst_core_n, 0.1807 to
0.7254 um2), and scan_en now reaches two buffer inputs (0.3614 um2). The
antenna diodes moved with the routes: spec_data[0] and spec_data[7] gained
6.0462 um2 of diode area and scan_en 8.0616 um2, while rst_core_n and
spec_data[24] lost their 2.0154 um2. Three outputs are driven by a cell of
another size (scan_out[5], scan_out[7] and spec_ready). Every
pin shape, the outline and the obstructions are unchanged, and the pin order
view is the same byte for byte.

Release 1.2 (run 18) is release 1.1 with a metal-only change (SVE Engine
Specification, section 8). Its outline, pins, LEF, pin order, supply and
scan chains are the same. The change reroutes 16 signal nets near the
counters and no clock net, and sign-off's setup and hold figures equal
those of release 1.1 to the picosecond (setup +0.534 ns, hold +0.086 ns
at the fast corner). Its Liberty views differ in their derates (section
10.1).


1 Outline
=========

The block is a rectangle with its origin at the south-west corner. Its
outline is listed below (SVE Engine Specification, section 12.1).

======================  ===============================================
Quantity                Value
======================  ===============================================
Die                     2,037.42 x 1,455.30 um (2,965,057 um^2)
Core                    10.08 11.34 2,027.04 1,443.96 um
Signal routing          Metal1 to Metal5
Supply pins             TopMetal1
Left to the chip        TopMetal2
======================  ===============================================

Two look memories stand along the north core edge and two along the south
core edge, and the surface memory in the east part of the middle band
between them. Metal1 to Metal5 are obstructed over the whole die and
TopMetal1 carries the supply straps, so the chip can route over the block
only on TopMetal2.


2 Pins
======

The 220 signal pins sit on the die edge, each 0.20 x 0.72 um, one interface
to an edge, at the fixed places of the pin plan (SVE Engine Specification,
section 12.3). Each pin is centred on a routing track of its layer, and the
pins stand two tracks apart, 0.84 um on Metal3 and 0.96 um on Metal2. Each
bus is contiguous and in index order, with bit 0 at the south or west end,
and three empty places part the groups of one interface. The pin centres
are listed below, along the edge (y on the west and east edges, x on the
north and south edges).

===============================  ======  ======  =====  ==========  ==========
Pins, in order                   Edge    Layer   Count  First (um)  Last (um)
===============================  ======  ======  =====  ==========  ==========
spec_valid, spec_sop,            west    Metal3  3      712.32      714.00
spec_ready
spec_data[0] to [31]             west    Metal3  32     717.36      743.40
rec_valid, rec_ready             east    Metal3  2      692.58      693.42
rec_data[0] to [79]              east    Metal3  80     696.78      763.14
apb_paddr[0] to [11]             north   Metal2  12     1,839.36    1,849.92
apb_pwdata[0] to [31]            north   Metal2  32     1,853.76    1,883.52
apb_prdata[0] to [31]            north   Metal2  32     1,887.36    1,917.12
apb_psel, apb_penable,           north   Metal2  7      1,920.96    1,926.72
apb_pwrite, apb_pready,
apb_pslverr, presetn, pclk
clk_core, rst_core_n             south   Metal2  2      1,436.64    1,437.60
scan_en, scan_mode               south   Metal2  2      1,441.44    1,442.40
scan_in[0] to [7]                south   Metal2  8      1,446.24    1,452.96
scan_out[0] to [7]               south   Metal2  8      1,456.80    1,463.52
===============================  ======  ======  =====  ==========  ==========

The pins lie on the block's own track grid, Metal2 every 0.48 um in x and
Metal3 every 0.42 um in y from the block's origin, which is also the
flow's grid for both layers. The chip must place the block with its origin
on that grid, in R0 or MX. The die height is a whole number of Metal3
tracks (3,465), so a mirror about the x axis keeps every pin on a track,
but the die width is not a whole number of Metal2 tracks, so a mirror about
the y axis would put the north and south pins 0.18 um off their tracks. The
LEF therefore declares SYMMETRY X only.

The plan is part of the interface. The pin order view and the LEF of this
release are committed (views/sve_pins.csv and views/sve.lef), and sign-off
fails any rebuild whose pin order or abstract differs from them, so a new
drop of the block moves no pin unless the plan is changed and both files
with it.

3 Supply
========

The supply pins are the block's TopMetal1 straps, VDD and VSS, which run
south to north over the core from y = 11.12 to 1,444.18 um. Each strap is 4 um
wide, and the straps of each net repeat every 75.6 um. The first VSS strap is
centred at x = 28.98 um and the first VDD strap at x = 66.78 um, so the two
nets alternate every 37.8 um. The block has 26 VDD and 27 VSS straps. Below
them, Metal5 straps run west to east and Metal1 rails follow the rows.

The chip must run its TopMetal2 supply straps west to east over the block and
connect them to the block's straps at every crossing. The IR analysis
assumed one VDD and one VSS strap of the chip every 150 um, VDD at
y = 37.5 + 150 n um and VSS at y = 112.5 + 150 n um (n = 0 to 8), which gives
234 VDD and 243 VSS feed points. A chip grid with a wider pitch must be
analysed again with the block.

The static IR drop limit is 2.5% on each rail (SVE Engine Specification,
section 12.4), and the drops of the block and of the chip grid above it add.
The block's share, from the crossings to the worst cell, is listed below
(sign-off of run 26, static, with ideal supplies at the feed points).

=====  ========  =======  ==================================================
Rail   Drop      Share    Worst instance
=====  ========  =======  ==================================================
VDD    0.432 mV  0.036%   clkleaf_corr_clk_r5_2_2 at (652.30, 454.09) um
VSS    0.435 mV  0.036%   clkleaf_corr_clk_r5_1_3_26 at (968.82, 494.87) um
=====  ========  =======  ==================================================

The chip grid may therefore drop up to 2.46% on each rail down to the
crossings. Release 2.3 draws 29.2 mW in the testbench workload at the
typical corner (sign-off of run 26), of which 7.0 mW is in the clock tree,
17.9 mW in the registers, 3.8 mW in the logic and 0.45 mW in the SRAMs.
Release 2.2 drew 29.1 mW with the same split (run 23). Release 2.1 drew 29.2 mW, 7.1 mW of it in the clock tree (run 21).
Release 2.0 drew 41.3 mW, 15.6 mW of it in the clock tree (run 20), and
releases 1.1 and 1.2 drew 51.0 mW, 25.2 mW of it in the clock tree (run 18).


4 Clocks
========

clk_core must also clock the registers of the focusing core and of the refocus
stage at the two ports, because both ports are synchronous to it. pclk comes
from the housekeeping processor and is asynchronous to clk_core. Neither clock
is divided or generated inside the block. The periods are 8.333 ns and 20 ns
in functional mode and 50 ns for both in scan shift.

pclk may stop between APB transfers while no clear is pending
(STATUS.CLEAR_PENDING at 0) and no reset is held (section 6). The core runs
on, and the slave works again when pclk returns. A read in the first 20 pclk
cycles after the return can return a snapshot taken before the stop (SVE
Engine Interface, section 6.1).

The chip's clock tree must balance the block's clock pins against the
registers outside it. The insertion delay from each clock pin to the block's
registers in run 26 is listed below, with the SRAMs left out (make
clock-report).

=========  ======  =========  ==========  =========  =========
Clock      Corner  Min (ns)   Mean (ns)   Max (ns)   Skew (ns)
=========  ======  =========  ==========  =========  =========
clk_core   slow    1.857      2.083       2.311      0.454
clk_core   fast    0.768      0.869       0.971      0.202
pclk       slow    0.610      0.659       0.752      0.142
pclk       fast    0.249      0.269       0.308      0.058
=========  ======  =========  ==========  =========  =========

These are late arrivals, with the late derate, on the SPEF view of each
corner. The port budgets of section 5 are counted from the register that
sign-off's clock arrival helper takes as nearest the mean of its clock. Its
late and early arrivals are 1.994 and 1.804 ns at the slow corner and 0.925
and 0.837 ns at the fast corner for clk_core, and 0.684 and 0.619 ns, 0.278
and 0.251 ns for pclk (run 26); the stand-alone SDC views carry them as the
latencies of their virtual clocks. If the chip clocks a neighbour's
registers earlier or later than that, the difference comes out of the
budget of that interface.

The five SRAM macros are clocked ahead of the registers, because their
write inputs need long hold (SVE Engine Specification, section 11). The lead
over the mean clk_core register arrival in run 26 is listed below. It is
internal to the block and needs no action from the chip.

==================  ===============  ===============
Macros              Slow lead (ns)   Fast lead (ns)
==================  ===============  ===============
u_look0 to u_look3  0.599 to 0.838   0.248 to 0.337
u_surf              0.649 to 0.650   0.273 to 0.274
==================  ===============  ===============


5 Port budgets
==============

Each budget is the time that the chip may use outside the block, counted from
the mean clock arrival of section 4, at both corners. The minimum delay
outside is 0 ns in every mode, and every input is timed with an sg13g2_buf_4
driver and every output with a 10 fF load. The budgets of the functional
mode are listed below with the worst slack inside the block in run 26, setup
at the slow corner and hold at the fast corner.

===============================  ========  ===========  =========  ========
Ports                            Clock     Budget, in   Setup      Hold
                                           and out      slack      slack
===============================  ========  ===========  =========  ========
spec_valid, spec_sop, spec_data  clk_core  5.4 ns       0.343 ns   0.221 ns
spec_ready                       clk_core  5.4 ns       1.866 ns   0.202 ns
rec_ready                        clk_core  3.3 ns       1.001 ns   0.391 ns
rec_valid, rec_data              clk_core  3.3 ns       2.900 ns   0.095 ns
apb_* inputs                     pclk      10 ns        5.399 ns   0.170 ns
apb_prdata, apb_pready,          pclk      10 ns        8.521 ns   0.203 ns
apb_pslverr
scan_in, scan_out                both      2.50 ns or   3.503 ns   0.186 ns
                                           6.0 ns
===============================  ========  ===========  =========  ========

From release 2.1 on, rec_ready also drives the enable of the record skid
bank's clock gate, where its worst setup path ends.

The scan budget is 30% of the period of the chain's clock, 2.50 ns for
chains 0 to 6 on clk_core and 6.0 ns for chain 7 on pclk. scan_en and
scan_mode are held at 0 in functional mode and are not timed there. In scan
shift every port has a budget of 15 ns (30% of the 50 ns period) in and out,
with scan_en and scan_mode held at 1. The worst port slack in shift is
30.399 ns setup at the slow corner (apb_* inputs) and 0.095 ns hold at the
fast corner (rec_valid, rec_data) (run 26).

The reset pins have no budget. The path from each reset pin to its
synchronizer, and in scan mode to every flop that it resets, is held to
8.333 ns with the clock latency left out, and hold is not checked on it. The
Liberty views carry the arcs and checks inside the block at each corner.


6 Resets
========

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on the clock of its own domain, and each can
be asserted at any time, alone or with the other, in either order. Both
clocks must run while a reset is held, because the other domain samples the
reset state through its own synchronizer. The reset pins and their minimum
lengths are listed below (SVE Engine Specification, section 9.3).

============  ======  ========  ==============  ==================================
Reset         Edge    Domain    Minimum length  Ready after the rise
============  ======  ========  ==============  ==================================
rst_core_n    south   clk_core  100 ns          spec_ready high by the eighth
                                                clk_core edge (CTRL.ENABLE at 1)
presetn       north   pclk      100 ns          an access completes by the eighth
                                                pclk edge
============  ======  ========  ==============  ==================================

At power-up both resets are held low for at least 100 ns with both clocks
running, and can be released in either order. Writes to CTRL and CLEAR are
refused with apb_pslverr until STATUS.CORE_RESET reads 0, so the
housekeeping processor must read that bit as 0 before its first write to
either register. A reset of
one domain alone leaves the other running, as described in the SVE Engine
Interface, section 7. In scan mode both resets act straight from their pins,
and the tester holds both high while it shifts.


7 Scan
======

The block has full scan with eight chains, stitched by location. No chain
mixes clocks, and the SRAM macros are in no chain. The chains are listed
below (run 26).

=======  ===========  ============  ========  =====
Chain    Scan in      Scan out      Clock     Flops
=======  ===========  ============  ========  =====
0        scan_in[0]   scan_out[0]   clk_core  788
1 to 6   scan_in[n]   scan_out[n]   clk_core  789 each
7        scan_in[7]   scan_out[7]   pclk      145
=======  ===========  ============  ========  =====

The 5,667 scan flops are every flop of the block but the spares. The 123
spare flops (spare_g*_flop_0), one in each spare group, are on no chain by
design until a metal-only change puts one to use and splices it into a
chain (SVE Engine Specification, section 12.5). Shift runs at 20 MHz with
both clocks at 50 ns, so a full load takes 789 shift cycles. The settings of
the test pins in each mode are listed below.

=======  =========  =======  ======================================
Mode     scan_mode  scan_en  Clocks
=======  =========  =======  ======================================
func     0          0        clk_core and pclk at their own rates
shift    1          1        both at 50 ns
capture  1          0        both at 50 ns
=======  =========  =======  ======================================

scan_en opens every clock gate, the clones in the clock tree included, and
scan_mode takes both resets straight from their pins. In capture
(scan_mode 1, scan_en 0) the block runs its function as in functional mode,
the resets aside, and gives correct records. Capture is timed
under the shift constraints, at 50 ns, so the block has no at-speed
capture. Chain 7 holds the pclk flops only, so the chip can join it to its
own chains of the housekeeping clock. A shift
simulation through all eight chains passed on the final netlist in run 26.


8 Memory test pins
==================

The five macros (RM_IHPSG13_2P_512x32_c2_bm_bist) have BIST pins on both ports
(A_BIST_* and B_BIST_*) for a clock, an enable, the memory, write and read
enables, the address, the data and the bit mask. The block ties every BIST pin
low and both A_DLY and B_DLY high inside its macro wrapper, and none of them
reaches a pin of the block. The chip therefore cannot run a memory BIST on
these macros, and scan does not reach their arrays. The memories can be tested
only through the function, for example by sending test chips on the spectrum
port and comparing the records with the model.


9 Left to the chip
==================

The block carries filler cells in its rows but no metal fill on any layer.
The chip must add metal fill over the block and check density on the
assembled chip, because the block's DRC run did not check density.

The checks below were not run on the block, or ran with the limits noted.

* Metal density and fill.
* DRC and LVS inside the SRAM macros, which were checked as black boxes.
* IR drop other than static, and electromigration. The static analysis
  used ideal supplies at the feed points of section 3.
* Equivalence with scan_en at 1. The scan chains are covered by the shift
  simulation instead.
* Clock-domain crossings in shift mode, which only shifts the chains.

Sign-off's antenna check reads each SRAM only as the pin areas of its LEF.
The block's GDS, with the SRAMs' metal and gates, is checked by the kit's
antenna deck made strict, in which a diode or driver protects a gate only
from the layer that joins it upward (make antenna-strict); a metal ratio up
to 220 against the rule's 200 may stand. The chip's own antenna check of
nets that reach the block's pins reads the LEF's antenna figures.

Timing was signed off at the slow, typical and fast corners. The SRAM fast
model is characterized at -55 C against -40 C for the standard cells, and the
slow and fast RC are the kit's nominal extraction scaled by 1.12 and 0.88.


10 Views
========

The views are written by make views into build/views from the routed block
of run 26. None of them is committed. They are listed below.

===============  ================================================================
View             Content
===============  ================================================================
GDS              layout of the block after the ECO stage, without metal fill
                 (sve.gds)
LEF              abstract with the outline, the signal pins by edge and layer,
                 obstructions on Metal1 to Metal5 over the whole block, the
                 TopMetal1 straps as the VDD and VSS pins, and TopMetal2 free
                 (sve.lef)
Liberty          eight timing models of the cell sve_top, a late and an early
                 one for each mode at the slow corner (1.08 V, 125 C) and the
                 fast corner (1.32 V, -40 C), listed in section 10.1
Netlist          Verilog netlist of the routed block with the scan chains, one
                 with power pins and one without (sve_power.v, sve.v)
SPEF             parasitics extracted from the routed block at the slow and
                 fast corners (sve_slow.spef, sve_fast.spef)
SDC              one stand-alone file per mode and corner, with the clock
                 arrival figures of section 4 written in as numbers
                 (sve_func_slow.sdc, sve_func_fast.sdc, sve_shift_slow.sdc,
                 sve_shift_fast.sdc)
Pin order        every signal pin with its edge, layer and position
                 (sve_pins.csv)
Model            bit-exact NumPy model of the engine, from spectrum words to
                 records, with its tests (model/ and tests/cases/)
===============  ================================================================

The clock arrival inside the block differs by corner, so each stand-alone
SDC holds the figures of one corner. Its input budgets count from a virtual
launch clock and its output budgets from a virtual capture clock, each with
the block's own latency at that corner.

The view check (make check-views) compares the ports, directions and widths
of the LEF, all eight Liberty views, both netlists and the pin order with the
routed block. It compares every Liberty arc with the block's own timing of
the same path in that mode and corner within 10 ps, the early tables with the
early arrivals. It also requires the scan arcs of section 10.2 in both shift
views of each corner, and the same constraint arcs in the late and early view
of each mode and corner. make check-views-fault plants four known faults in
copies of the views, and each of them fails the check.


10.1 Liberty views
------------------

Each Liberty view models one mode at one corner. The late view of a mode and
corner serves setup and the early view serves hold. The eight views are
listed below.

========================  ========================  ======  ======  ========
File                      Library                   Mode    Corner  Analysis
========================  ========================  ======  ======  ========
sve_slow.lib              sve_top_slow              func    slow    setup
sve_slow_early.lib        sve_top_slow_early        func    slow    hold
sve_fast.lib              sve_top_fast              func    fast    setup
sve_fast_early.lib        sve_top_fast_early        func    fast    hold
sve_shift_slow.lib        sve_top_shift_slow        shift   slow    setup
sve_shift_slow_early.lib  sve_top_shift_slow_early  shift   slow    hold
sve_shift_fast.lib        sve_top_shift_fast        shift   fast    setup
sve_shift_fast_early.lib  sve_top_shift_fast_early  shift   fast    hold
========================  ========================  ======  ======  ========

Each view is written from the stand-alone SDC of its mode and corner without
a driving cell. Both views of a mode and corner come from one OpenROAD
session with only that corner loaded. The late and early views of one mode
and corner carry the same setup and hold arcs on the inputs and differ only
in their clock-to-output tables. The early tables hold the earliest arrival
under the block's early derate of 0.95 on cell and net delays, with which
the block's hold was signed off.

The releases differ in the derate of the other arcs, as listed below.

=======  ======================================================================
Release  Late clock-to-output tables, setup and hold arcs
=======  ======================================================================
1.1      No derate. The chip must apply a late cell-delay derate of 1.05 to
         the clock-to-output arcs of the late views, which restores them
         exactly, and must add the block's internal OCV share to each setup
         and hold arc, up to 264 ps of setup and 189 ps of hold in the
         functional mode at the slow corner (355 ps and 236 ps in shift mode),
         and up to 108 ps and 79 ps at the fast corner (124 ps and 95 ps).
         No single derate on an arc reproduces that share.
1.2      The sign-off derate. The late tables hold the latest arrival under
         the late derate of 1.05, and each setup and hold arc is timed with
         late data against the early clock for setup and early data against
         the late clock for hold. A further derate that the chip applies is
         pessimistic only.
2.0      As release 1.2, and the clock insertion arcs carry the derate too.
2.1      As release 2.0.
2.2      As release 2.0.
2.3      As release 2.0.
=======  ======================================================================

From release 2.0 on, max_clock_tree_path holds the latest arrival at the
block's register and SRAM clock pins under the late derate of 1.05, and
min_clock_tree_path the earliest under the early derate of 0.95, in both
views of a mode and corner, counted from the clock pin without a driving
cell. For clk_core on the rising edge they read 1.073 and 2.253 ns at the
slow corner and 0.463 and 0.950 ns at the fast corner in release 2.3's views
(run 26), against 1.064 and 2.261 ns and 0.447 and 0.946 ns in release
2.2 (run 23) and 1.681 and 2.806 ns and 0.740 and 1.232 ns in release 2.0
(run 20). The
chip must apply no further derate to them. A chip tree builder that
balances to max_clock_tree_path then targets the derated figure, and must
divide it by 1.05 to balance to the nominal one. The
figures differ from those of section 4, which count from an sg13g2_buf_4
driver and give the mean. In releases 1.1 and 1.2 the insertion arcs carry
no derate. With VIEWS_OCV=1 the view check compares the late tables, the
setup and hold arcs and the insertion arcs with the block's own derated
timing, and make check-views-fault adds two faults, the late tables and the
insertion arcs written without the derate, each of which fails the check.

The functional views hold scan_en and scan_mode at 0, so neither has arcs
there. The 32 inputs that nothing inside the block reads (apb_penable and
apb_pwdata[31:1]) have no arcs in any view.


10.2 Scan arcs
--------------

The shift views are written with scan_mode held at 1 and scan_en left free,
because scan_en switches between shift and capture during a test. They
therefore time shift and capture together at the 50 ns period, and scan_en
has setup and hold arcs to both clocks. The scan arcs of the shift views are
listed below as release 2.3's shift views give them (run 26). Each setup and hold figure is the largest over the
bits and both edges. Each clock-to-output figure is the latest delay of the
late view and the earliest of the early view, at a 10 fF load.

===========================  ========  ================  ===============  ===============
Ports                        Clock     Arc               Slow (ns)        Fast (ns)
===========================  ========  ================  ===============  ===============
scan_in[0] to scan_in[6]     clk_core  setup             -0.107           -0.142
scan_in[0] to scan_in[6]     clk_core  hold              1.104            0.511
scan_in[7]                   pclk      setup             0.966            0.336
scan_in[7]                   pclk      hold              -0.592           -0.199
scan_out[0] to scan_out[6]   clk_core  clock to output   4.016 late,      1.579 late,
                                                         2.637 early      1.053 early
scan_out[7]                  pclk      clock to output   2.186 late,      0.839 late,
                                                         1.888 early      0.728 early
scan_en                      clk_core  setup             3.042            1.050
scan_en                      clk_core  hold              0.596            0.331
scan_en                      pclk      setup             3.869            1.368
scan_en                      pclk      hold              -1.952           -0.665
===========================  ========  ================  ===============  ===============

The figures count from the block's clock pins, so they contain the insertion
delay of section 4. The chip must time the views with propagated clocks,
because with ideal clocks OpenSTA takes the views' clock tree paths
(max_clock_tree_path and min_clock_tree_path) off every arc, as it does at a
register. The functional views also carry scan_in and scan_out
arcs, which the port budgets of section 5 constrain in that mode.

scan_mode is a static test pin and has no arcs in any view. It takes both
resets straight from their pins, and the tester sets it before a test and
holds it through shift and capture. Every view holds it by case analysis, at
0 in the functional views and at 1 in the shift views.


11 Spare cells
==============

The block carries 123 groups of spare cells for metal-only changes, on a
staggered grid over its standard-cell area, so that every cell has a group
within about 100 um (SVE Engine Specification, section 12.5). Each group
holds two sg13g2_nand2_1, two sg13g2_nor2_1, one sg13g2_a21oi_1, one
sg13g2_o21ai_1, one sg13g2_mux2_1, two sg13g2_inv_1, one sg13g2_buf_2 and one
sg13g2_sdfrbpq_1, with every input tied low by sg13g2_tielo cells and every
output open. Their instances and nets are named spare_*, and their places
are fixed. They draw only leakage, are on no scan chain and no clock tree,
and need no action from the chip. A change that puts a spare flop to use
must connect its clock, reset and scan pins as the specification gives and
be timed again at both corners, and it renews the views.

A spare flop takes its clock from a leaf net of the clock tree with fewer
than eight loads. The reach of those slots from the groups is listed below
(make spare-reach on the block of run 26, Manhattan distance from the
group's flop to the leaf buffer).

=========================================  ==============  ===================
Quantity                                   Free clk_core   Any domain
=========================================  ==============  ===================
Leaf nets that drive registers             99 with room    737, 499 at 8 loads
Median distance to a leaf with room        248 um          68 um
Largest distance                           936 um          502 um
Groups with a slot within 100 um           28 of 123       82 of 123
=========================================  ==============  ===================

A change whose new register belongs to a gated group takes a slot on that
group's leaf, which the second column covers. A group with no slot of its
domain within about 100 um needs a long stub or a split leaf, and such a
change is better made with base layers.
