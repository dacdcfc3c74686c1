=======================================
Run 02: Trial placement at 21 lag units
=======================================

The first placement of the full engine, at 21 lag units with scan flops,
clock gates, OCV and uncertainty in, from the flow of commit d885000. It was
run to judge the floorplan and the RTL's long paths before the lag-unit
count was settled.

The table below gives its figures at the slow corner, functional mode, with
placement parasitics and ideal clocks.

======================================  ====================
Figure                                  Value
======================================  ====================
Logic cells (signoff size)              53,425
Standard-cell area                      811,519 um^2
Core, die                               2,059.68 x 1,462.86 um, 2,079.76 x 1,485.54 um
Utilization at the floorplan            53.5%
Setup WNS, TNS after repair             +0.04 ns, 0
Hold WNS before the clock tree          -0.49 ns
Routing overflow estimate (placer)      15.3% of tiles
======================================  ====================

The ten worst paths ran from an SRAM read (u_look0, u_look2, u_look3,
clock-to-output 6.9 to 7.0 ns) to the correlator's capture flops
(u_corr_ctrl.look_rdata_q) through four or five buffers, with +0.04 to
+0.23 ns. The worst path from a flop, u_ifft.ifft_s1_im to u_ifft.ifft_s2_re,
had +0.63 ns. The hold misses were SRAM input pins, which the clock tree and
hold repair address.

The placement target of -0.42 ns was met without RTL changes. The placer's
congestion estimate was high enough to watch at global routing.
