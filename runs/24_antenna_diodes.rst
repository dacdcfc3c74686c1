=================================================
Run 24: antenna diodes at the SRAMs, first build
=================================================

The kit's antenna rule limits the metal area that a gate sees, summed over
the layers up to each one, to 200 times the gate area, unless a diode or a
driver joins the net at that layer. Sign-off's antenna item runs OpenROAD's
check_antennas, which reads an SRAM only as the pin areas in its LEF, so
the metal and gates inside the macro are not seen, and the kit's antenna
deck counts a diode or driver for every layer even when only a higher metal
joins it. This run first measures release 2.2's layout with the deck made
strict, then builds the block with diodes at every net that crosses an
SRAM's edge.

1 The change
============

Commit e135710 adds:

- flow/antenna_diodes.tcl: an sg13g2_antennanp at each connected SRAM
  input and at each gate input that an SRAM output drives, named after its
  pin, put at the pin and legalised to the nearest free site beyond the
  SRAM's halo. A diode is a load against the fanout limit of 8: the diodes
  took 22 nets past it on the clock-tree database (byte-mask nets that drive
  eight SRAM pins came to 16 loads), so a net past 7 loads gets sg13g2_buf_2
  buffers that each take up to three pins with their diodes, and one load
  is kept for the router's own antenna repair. The global-route hook calls
  it before the first global route, and the ECO stage again after its last
  repair, where it adds the diodes that are missing and puts back onto its
  pin's net any diode that a repair split from it.
- make antenna-strict: the kit's antenna deck copied into the build folder
  with the three edits that make a diode or driver count only from the
  layer that joins it upward, run on the block's GDS with the SRAMs in it,
  and scripts/antenna_strict.py, which lists each marked gate with its first
  rule, its ratio and the instance that holds it, and fails on any gate
  above 220 or on a report that it can't read.
- make antenna-strict-fault: the same deck on one SRAM with a 250 um Metal2
  wire on its B_ADDR[4] pin and no diode.

2 The strict check on release 2.2's layout
==========================================

Commit 4026740 (release 2.2's flow and views) was built with make eco at 8
threads. Its ECO database equals run 23's byte for byte (MD5
0ba1d554e4592abcd5a6c0dceb265844), so the GDS is release 2.2's. make
antenna-strict of commit e135710 on that GDS (4 threads, 21 minutes):

.. code-block:: text

   strict antenna check: 30 markers on 6 gates (metal ratio limit 200, up to 220 may stand)
     FAIL   Ant.b_Metal3     ratio   250.0  gate at (351.31, 177.00)  in u_look0.u_macro
     FAIL   Ant.b_Metal3     ratio   250.0  gate at (351.31, 178.60)  in u_look0.u_macro
     stands Ant.b_Metal3     ratio   206.6  gate at (324.79, 178.60)  in u_look0.u_macro
     stands Ant.b_Metal3     ratio   206.6  gate at (324.79, 177.00)  in u_look0.u_macro
     stands Ant.b_Metal3     ratio   205.8  gate at (378.34, 181.24)  in u_look0.u_macro
     stands Ant.b_Metal3     ratio   205.8  gate at (378.34, 183.26)  in u_look0.u_macro
   strict antenna check: 2 gates fail, 4 stand
   antenna_strict.py: FAIL: 2 gates break the antenna rule

The failing pair are two gates inside u_look0 at x = 351.31 um, 3.5 um
east of its B_ADDR[4] pin (the pin's LEF x of 337.615 to 337.875 um plus the
macro's origin at 10.16 um). Release 2.2 is a miss on the antenna rule by this check, though sign-off's
antenna item passed it.

The fault, on one SRAM alone:

.. code-block:: text

   strict antenna check: 12 markers on 2 gates (metal ratio limit 200, up to 220 may stand)
     FAIL   Ant.b_Metal2     ratio   397.9  gate at (341.15, 51.52)  in -
     FAIL   Ant.b_Metal2     ratio   397.9  gate at (341.15, 53.55)  in -
   antenna_strict.py: FAIL: 2 gates break the antenna rule

Its first version passed for the wrong reason: klayout wrote no report,
because a relative report path is taken from the input's folder, and still
exited 0. The make file now gives the deck absolute paths, and the fault
target requires the failing gates in the output, not only a failing exit.

3 The build
===========

A fresh clone of commit e135710 ran make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record from an empty build folder. The global-route hook
and the ECO stage printed:

.. code-block:: text

   Antenna diodes: 1560 added at SRAM inputs, 154 at gates that SRAMs drive, 0 moved back onto their pin's net, 0 in place; 53 buffers keep nets within 7 loads
   Antenna diodes: 0 added at SRAM inputs, 27 at gates that SRAMs drive, 6 moved back onto their pin's net, 1681 in place; 0 buffers keep nets within 7 loads

On the clock-tree database, the diodes at the SRAM inputs stand 20 to 40 um
from their pins at the look memories and 40 to 70 um at u_surf (Manhattan,
beyond the halos of 20 and 40 um); 151 of the 154 gate diodes lie within
10 um of their gate. Global routing read the same worst slacks as release
2.2's build (setup +0.086 ns against +0.087, hold +0.150 against +0.141, on
its own estimate). The ECO stage's re-route had no router violation.

make antenna-strict on the ECO stage's GDS:

.. code-block:: text

   strict antenna check: 10 markers on 2 gates (metal ratio limit 200, up to 220 may stand)
     stands Ant.b_Metal3     ratio   201.0  gate at (1469.38, 631.46)  in u_surf.u_macro
     stands Ant.b_Metal3     ratio   201.0  gate at (1469.38, 633.05)  in u_surf.u_macro
   strict antenna check: 0 gates fail, 2 stand
   antenna_strict.py: PASS

4 Why the run stopped
=====================

The ECO stage's own extraction of its result read:

.. code-block:: text

   ECO before the repairs
   worst slack max 0.122
   ECO after the repairs, extracted
   worst slack max -0.057
   worst slack min 0.033

The failing endpoint is the port register of spec_data[14]. Its input path
runs from the port buffer at the west edge through two hold buffers and an
sg13g2_buf_2 that drives 0.249 pF to the register about 1,000 um east:

.. code-block:: text

   Startpoint: spec_data[14] (input port clocked by clk_core)
   Endpoint: u_spec_in.port_data[14]$_DFF_P_
        1    0.004    0.061    0.591    8.199 ^ hold17383/X (sg13g2_dlygate4sd3_1)
        1    0.002    0.031    0.107    8.306 ^ input6327/X (sg13g2_buf_1)
        1    0.003    0.056    0.583    8.890 ^ hold17384/X (sg13g2_dlygate4sd3_1)
        1    0.249    0.796    0.615    9.504 ^ place15263/X (sg13g2_buf_2)

(a scratch timing session on the stage's extracted parasitics, not set up
exactly as the stage, which read -0.160 ns on this path). The stage repairs
setup on the routed block's extraction, down to a margin of 0.10 ns, and
then routes the block again in full; here the re-route took 0.18 ns from
this path, which the margin did not cover. A global route of the final
placement read the path at +0.171 ns, so a repair on global-route
parasitics would not have caught it either. In release 2.2's build the
same buffer had been sized to sg13g2_buf_4.

The run was stopped while it wrote the views, before sign-off. Commit
1ff66f6 gives the stage's last setup repair a margin of 0.30 ns; run 25
takes it from there.
