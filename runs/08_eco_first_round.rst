===========================================
Run 08: First ECO round on the routed block
===========================================

flow/eco.tcl (make eco) was run on the routed database of run 06, with the
parasitics that sign-off had extracted from it, to repair the last misses of
that run. It reads both corners' SPEF files, takes out the fill, repairs
loads, hold (0.1 ns margin) and setup (0.05 ns margin), legalizes, removes
the wires of every net whose pins changed or moved (1,761 nets), and routes
them again on Metal2 to Metal5 before putting the fill back.

.. code-block:: text

   [INFO RSZ-0036] Found 9 capacitance violations.
   [INFO RSZ-0038] Inserted 2 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 310 hold buffers.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   ECO: 1761 nets to route again

At the start the session's timing, with sign-off's parasitics, matched
sign-off exactly (-0.170 ns setup, -0.024 ns hold). The result was then
extracted with the kit's RC rules at nominal and timed with the same
constraints at the slow and fast corners. This is the project's own
measurement, not a sign-off run, and it leaves out the 12% RC scaling that
sign-off applies at each corner. The table below compares the two.

===============================  ===================  ====================
Figure                           Run 06 (sign-off)    After the ECO (own)
===============================  ===================  ====================
Setup WNS                        -0.170 ns            +0.23 ns
Setup TNS                        -0.785 ns            0
Hold WNS                         -0.024 ns            +0.11 ns
Capacitance misses               9 pins               5 pins, by 30 fF at most
Slew misses                      0                    2 pins (u_look1 A_DIN)
===============================  ===================  ====================

Timing is repaired, but the output buffers of four record-port pins still
drive more than 300 fF, because the buffer stays far from its pin, and two
hold buffers in front of u_look1's data pins are too weak for the SRAM's
0.6 ns slew limit. A second round must place the record-port output buffers
next to their pins and size the hold buffers at the SRAM inputs. The router's
final violation count after the ECO was not printed, and no DRC deck or
sign-off run has been run on the ECO database. The ECO was run on the routed
block of the RTL of commit e66c842, not of the rebalanced RTL.
