========================
SVE Engine Specification
========================

The SVE engine estimates the velocity of one AIS-cued ship per image chip in
a spaceborne SAR ship monitor. Each chip arrives from the focusing core as 64
range bins of 64 azimuth spectral bins. The engine splits each spectrum into
four looks of 16 bins, transforms each look back to the image domain, and
correlates the intensities of adjacent looks. Two velocities are fitted to the
three correlation peaks, and one 80-bit record per chip goes to the refocus
stage. The results are bit-exact against the NumPy reference model.

The engine is hardened as one flat block, sve_top, on IHP SG13G2 at 120 MHz. It
contains about 30,000 standard cells and five two-port 512 x 32 SRAM macros
(RM_IHPSG13_2P_512x32_c2_bm_bist).


1 Design
========

1.1 Data flow
-------------

The engine is built from the units below, listed in the order of the data.
Each unit is one module.

=================  ===========  ==================================================
Unit               Group        Function
=================  ===========  ==================================================
sve_spec_in        look former  port registers, skid buffer, framing, context queue
sve_ifft16         look former  16-point inverse FFT of each look
sve_intensity      look former  squared magnitude, header shift, saturation
sve_look_writer    look former  pixel writes, bank select, look energies
sve_doppler        look former  centroid shift from the look energies
sve_corr_ctrl      correlator   pass sequence, read addresses, masks
sve_corr_window    correlator   seven-row window over the second look
sve_lag_unit       correlator   tap select, product, 26-bit accumulate
sve_corr_results   correlator   hands each pass's sums to memory and peak search
sve_peak_search    correlator   peak, parabolic fit and contrast of each surface
sve_lsq_fit        estimator    line fit and velocity scaling
sve_record_out     estimator    record register, skid slot, record credits
sve_apb_regs       control      APB3 slave and the pclk side of the crossings
=================  ===========  ==================================================

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers sve_sram_2p512x32, sve_clock_gate, sve_sync_bit and sve_reset_sync.
Kit cells and macros appear only inside these wrappers.

Up to three chips are in flight at once: one being written into the look
memories, one being correlated and one in the estimator. The header of each
chip is held in a three-entry chip context queue and follows the chip to its
record, so a later header cannot alter an earlier chip.

The correlator contains LAG_UNITS lag units, planned as 21 and allowed from 14
to 28 after trial synthesis. The count sets the pass count
P = ceil(49 / LAG_UNITS), and with it the cycle figures of section 6 (section
6.4). Trial synthesis at 21 units gave 53,425 logic cells (buffers and ties
aside) against the estimate of about 30,000, and each lag unit adds about 730.
The count was therefore set to 14, the nearest to the estimate, which gives
P = 4.


2 Word formats
==============

2.1 Spectrum words
------------------

A chip is four header words followed by 4,096 sample words. spec_sop is high
with header word 0 only. The fields of each word are listed below, and header
bits above each field are ignored.

===========  ======  =======================  ==============================
Word         Bits    Field                    Format
===========  ======  =======================  ==============================
Header 0     15:0    chip ID                  unsigned
Header 1     4:0     intensity shift s        unsigned, 0 to 31
Header 2     15:0    along-track scale Sa     signed, two's complement
Header 3     15:0    cross-track scale Sc     signed, two's complement
Sample w     31:16   I                        signed, two's complement
Sample w     15:0    Q                        signed, two's complement
===========  ======  =======================  ==============================

Sample word w (0 to 4,095) carries range bin r = floor(w / 64) and spectral
bin j = w mod 64. Bin j belongs to look k = floor(j / 16) as look bin
m = j mod 16.

I and Q enter the 18-bit IFFT word sign-extended, with their value unchanged.
Bits 15:0 of the IFFT word hold the sample and bits 17:16 copy its sign, so the
two top bits are headroom for the transform.

2.2 Number formats
------------------

The number formats below are the block's interface definition. The focusing
core and the refocus stage must use the same definitions.

========================  ====  ========  ==========  ==================================
Quantity                  Bits  Sign      Fraction    Unit
========================  ====  ========  ==========  ==================================
Chip ID                   16    unsigned  0
Intensity shift s         5     unsigned  0           bits of right shift
Along-track scale Sa      16    signed    0           1/128 m/s per pixel of drift
Cross-track scale Sc      16    signed    0           1/128 m/s per pixel of offset or
                                                      look of centroid shift
IFFT word                 18    signed    0           sample units
Pixel                     8     unsigned  0           shifted intensity
Correlation sum           26    unsigned  0
Range and azimuth offset  12    signed    8 (Q3.8)    pixels
Centroid shift c          16    signed    14 (Q1.14)  looks
Velocities va and vc      16    signed    0           1/128 m/s
Peak quality              16    unsigned  16 (Q0.16)
========================  ====  ========  ==========  ==================================

The drift is the change of azimuth offset from one look pair to the next, in
pixels. Sc multiplies the sum of the mean azimuth offset, in pixels, and the
centroid shift, in looks. For example, Sa = 0x0100 with a drift of 0.5 pixel gives
va = 128, which is 1 m/s.

2.3 Record
----------

Each chip that completes gives one 80-bit record, laid out as follows.

=======  ======================  ==========================
Bits     Field                   Format (section 2.2)
=======  ======================  ==========================
79:64    chip ID                 from the chip's header
63:48    along-track velocity    va
47:32    cross-track velocity    vc
31:16    centroid shift          c
15:0     peak quality            Q0.16
=======  ======================  ==========================


3 Look former
=============

3.1 Rounding and saturation
---------------------------

Rounding in the engine is round half to even throughout, and each narrowing
saturates. The following notation is used throughout.

::

    rhe(x / d)   exact quotient rounded half to even, for integers x and d > 0
                   q = floor(x / d),  r = x - q d
                   rhe = q + 1   if 2r > d, or 2r = d and q is odd
                   rhe = q       otherwise
    sat18(v)     v clamped to [-131072, 131071]
    sat16(v)     v clamped to [-32768, 32767]
    H(v)         sat18(rhe(v / 2)) on each component of a complex value

3.2 Inverse FFT
---------------

The 16 samples of a look, X[0] to X[15] in the order of m, are transformed by a
16-point inverse DFT with the +j kernel. Each of the four stages halves its
outputs with H, so the result is the inverse DFT divided by 16. The stages
follow the radix-2^2 order below, in time-order indices. The product j v is
(-Im v, Re v) and is formed without loss before H is applied.

::

    Stage A, span 8    for i = 0..7
                         A[i]   = H(X[i] + X[i+8])
                         A[i+8] = H(X[i] - X[i+8])

    Stage B, span 4    for h = 0..1, i = 0..3
                         u = A[8h+i],  v = A[8h+i+4],  v = j v if h = 1
                         B[8h+i]   = H(u + v)
                         B[8h+i+4] = H(u - v)

    Twiddle            for h = 0..1, g = 0..1, i = 0..3
                         n = 8h + 4g + i,  e = i (h + 2g)
                         T[n] = W(e) B[n]

    Stage C, span 2    for q = 0..3, i = 0..1
                         u = T[4q+i],  v = T[4q+i+2]
                         C[4q+i]   = H(u + v)
                         C[4q+i+2] = H(u - v)

    Stage D, span 1    for q = 0..7
                         u = C[2q],  v = C[2q+1],  v = j v if q is odd
                         D[2q]   = H(u + v)
                         D[2q+1] = H(u - v)

    Output             slot t = 0..15 carries pixel a = bitrev4(t)
                         x[a] = D[t]

The twiddle factor W(e) = wr + j wi is exp(+j 2 pi e / 16) in Q2.14, each part
rounded to the nearest integer. Only e = 0 to 9 occur, with the values below.

====  =====  =====  =====  =====  =====  =====  ======  ======  ======  ======
e     0      1      2      3      4      5      6       7       8       9
====  =====  =====  =====  =====  =====  =====  ======  ======  ======  ======
wr    16384  15137  11585  6270   0      -6270  -11585  -15137  -16384  -15137
wi    0      6270   11585  15137  16384  15137  11585   6270    0       -6270
====  =====  =====  =====  =====  =====  =====  ======  ======  ======  ======

The twiddle product is exact before it is rounded and saturated on each part.
With e = 0 it returns B[n] unchanged.

::

    Re T[n] = sat18(rhe((Br wr - Bi wi) / 2^14))
    Im T[n] = sat18(rhe((Br wi + Bi wr) / 2^14))

3.3 Delay structure and output order
------------------------------------

The transform is a single-path delay-feedback pipeline with 8 + 4 + 2 + 1 = 15
complex delay words. Output slot t carries pixel a = bitrev4(t), the 4-bit
reversal of t, so the pixels of a look leave in bit-reversed order.

Each delay stage drains its stored differences by itself, one per cycle, with
separate read and write pointers. A finished look therefore leaves the
pipeline without waiting for samples of the next look, and a pause in one look
never holds back the finished look before it. For a look sent without a pause,
pixel a leaves the delay structure 15 + bitrev4(a) - a cycles after its
sample, at most 24 cycles (a = 3).

3.4 Intensity
-------------

The squared magnitude P = xr^2 + xi^2 is exact in 36 unsigned bits. The pixel
is pix = min(255, rhe(P / 2^s)), where s is the shift in the header of the
chip that the look belongs to. The shift travels with the looks of its chip,
so the next header can be accepted while the last look of the previous chip is
still in the pipeline.

3.5 Look memory layout
----------------------

Look k of a chip is written to macro u_look<k>, in the bank b given to that
chip. Pixel a of range bin r is written alone at word 256b + 4r + floor(a / 4),
byte a mod 4 (bits 8(a mod 4) + 7 to 8(a mod 4)). The write carries the pixel
in all four bytes with only that byte enabled in the bit mask. Banks alternate
0, 1, 0, 1 from reset, and the bank of a cut chip goes to the next chip
(section 7).

3.6 Look energies and centroid shift
------------------------------------

The energy E_k is the sum of the 1,024 pixels of look k, in 18 unsigned bits.
When the last pixel of a chip has been written, its centroid shift c is
computed in Q1.14 and stored in its context entry.

::

    den = E0 + E1 + E2 + E3
    num = E1 + 2 E2 + 3 E3
    c   = 0                                if den = 0
    c   = rhe(num 2^14 / den) - 24576      otherwise

The centroid shift is the energy-weighted mean look index less 1.5, so it lies
between -24,576 and 24,576.


4 Correlator
============

4.1 Surfaces
------------

Each chip gives three surfaces, one for each pair of adjacent looks k and
k + 1 (k = 0, 1, 2). For a range lag dr and an azimuth lag da, each from -3 to
3, the surface is

::

    C_k(dr, da) = sum over r = 0..63, a = 0..15 of  I_k(r, a) I_k+1(r + dr, a + da)

where I_k(r, a) is pixel a of range bin r in look k, taken as zero outside the
look. The lag index is l = 7(dr + 3) + (da + 3), from 0 to 48. A sum is exact
and unsigned in 26 bits, because its largest value is
1,024 x 255 x 255 = 66,585,600.

4.2 Passes
----------

Each pair takes P passes of 1,024 cycles, four at 14 lag units. In pass p,
lag unit u computes lag l = u + p LAG_UNITS and idles when l is 49 or more. At
14 units, passes 0 to 2 cover lags 0 to 41 and pass 3 covers lags 42 to 48,
with 7 units idle.

A chip is correlated pair by pair (k = 0, 1, 2) with passes 0 to P - 1 within
each pair, and chips are correlated in arrival order. Passes run back to back
across pairs and chips. At a pass boundary each accumulator hands its sum on
and restarts from the next product in the same cycle.

4.3 Streams and surface memory
------------------------------

The reference stream broadcasts look k to all lag units, one pixel per cycle
in raster order (index 16r + a). The window stream runs look k + 1 through a
103-pixel shift register 51 pixels ahead (three rows and three pixels), so the
tap at offset 16 dr + da holds the pixel of lag (dr, da). Row and column masks
zero the taps outside the look, including taps that wrap into another row or
still hold pixels of the previous pass. Each stream reads one 32-bit word
every fourth cycle from port B of its macro.

Sums are written to port A of u_surf at word 256b + 64k + l, in bits 25:0 with
bits 31:26 zero, where b is the bank of the chip. They go to the peak search as
they are written. A chip enters the correlator only when all its pixels are
written, its surface bank is free and the record port has granted a credit.


5 Estimator
===========

5.1 Peak search
---------------

The peak of surface k is found from its 49 sums C[0] to C[48]. The lowest index
wins a tie.

::

    p    = lowest index l at which C[l] is largest
    Pk   = C[p]
    S    = C[0] + C[1] + ... + C[48]          (32 bits)
    dr_p = floor(p / 7) - 3
    da_p = (p mod 7) - 3

A surface whose peak Pk is zero has range offset, azimuth offset and contrast
all zero, and sections 5.2 and 5.3 do not apply to it.

5.2 Parabolic fit
-----------------

The fit runs on each axis alone. The range axis uses the neighbours
Cm = C[p - 7] and Cp = C[p + 7] with lag dr_p. The azimuth axis uses
Cm = C[p - 1] and Cp = C[p + 1] with lag da_p.

::

    frac   = 0                             if the lag is -3 or 3 (surface edge)
    N      = Cm - Cp
    D      = 2 Pk - Cm - Cp                (never negative)
    frac   = 0                             if D = 0 (flat)
    frac   = -sign(N) rhe(128 |N| / D)     otherwise
    offset = 256 lag + frac                (Q3.8)

The fraction is the vertex of the parabola through the peak and its two
neighbours, (Cm - Cp) / (2 (Cm - 2 Pk + Cp)) pixels, and its magnitude is at
most 128.

5.3 Peak quality
----------------

The contrast of a surface is 1 - mean / peak in Q0.16. Its largest value is
64,199, reached when only the peak is non-zero.

::

    contrast = rhe(65536 (49 Pk - S) / (49 Pk))

5.4 Velocities
--------------

Let a0, a1 and a2 be the azimuth offsets of surfaces 0, 1 and 2. A
least-squares line through the points (k, a_k) has the slope (a2 - a0) / 2 and
passes through the mean (a0 + a1 + a2) / 3 at k = 1. The along-track velocity
is Sa times the slope. The cross-track velocity is Sc times the sum of the mean
and the centroid shift.

::

    va      = sat16(rhe(Sa (a2 - a0) / 2^9))
    mean14  = floor((64 (a0 + a1 + a2) + 1) / 3)
    vc      = sat16(rhe(Sc (mean14 + c) / 2^14))
    quality = min(contrast_0, contrast_1, contrast_2)

mean14 is the mean offset with 14 fraction bits. It equals
rhe(64 (a0 + a1 + a2) / 3), because a third cannot be a tie. Products are exact
before rounding. The range offsets reach the status registers only.


6 Flow control and cycle figures
================================

6.1 Back-pressure and credits
-----------------------------

spec_ready comes from a flop and stays high from the header of a chip to its
last sample, but for the one low edge after a cut that the SVE Engine
Interface, section 2, gives. It is low while the core is in reset. Between
chips, while CTRL.ENABLE is 0 or no look bank or context entry is free, the
next chip is not started. Up to two words of it can still be taken into the
input buffer before spec_ready falls, because spec_ready is registered and the
port has no logic ahead of its flops. Those words are held and the chip starts
once it can.

The record port holds two records, in its output register and one skid slot,
and grants one credit per slot. The correlator takes a credit when it starts a
chip, and the credit returns when that chip's record is taken. A record held
by rec_ready low therefore stops the correlator, then the look writer, and
finally spec_ready at the next header. At most four chips are held between the
two ports (two records and two chips of looks). No record is dropped and
records leave in chip order.

6.2 Latency definitions
-----------------------

The pixel latency is the count of clk_core rising edges from the edge that
accepts a sample to the edge at which the look macro samples the write of its
pixel (a = m, same look). For a look sent without a pause inside it, the pixel
latency is L0 + bitrev4(a) - a, where L0 is a constant of the design, whatever
is sent before or after that look. It is largest at a = 3, at L0 + 9, and must
not exceed 48, so L0 must not exceed 39. A pause inside a look adds at most the
length of the pause to the latency of the pixels of that look.

The record latency is the count of clk_core rising edges from the edge that
accepts the last sample of a chip to the first edge at which rec_valid is
high, with the engine otherwise idle and rec_ready high. Each step has a fixed
count, so the record latency is a constant. The refocus stage books its
memory window from it.

The chip interval is the spacing of records in steady state under
back-to-back input with rec_ready high. The correlator sets it, because a
chip needs 3P x 1,024 cycles there and only 4,100 at the spectrum port, which
is held off for the rest of each interval.

The cycle budget was set for the planned 21 lag units, where a pair takes
three passes, at 9,300 cycles for the chip interval and 9,600 for the record
latency. Both limits scale with the pass count (section 6.4). The engine is
built with 14 lag units, where a pair takes four passes, so both limits are
raised by 4/3 and the limits below apply.

::

    chip interval    9,300 x 4/3 = 12,400 cycles at most
    record latency   9,600 x 4/3 = 12,800 cycles at most

At 14 units the correlator needs 12 x 1,024 = 12,288 cycles per chip, so the
gap between chips in the correlator must stay under 112 cycles.

6.3 Measured cycle figures
--------------------------

The figures below were measured by the testbench on the RTL at 14 lag units
(P = 4) in the sign-off of run 13 (the same in run 11), against the limits of
section 6.2, and again on the routed netlist by the gate-level simulation of
the same run. The record latency was the same in every run that sent a chip
into an idle engine.

==================================================  ========  ======
Figure                                              Measured  Limit
==================================================  ========  ======
Pixel latency constant L0                           27        39
Largest pixel latency, L0 + 9 at a = 3              36        48
Record latency, last sample to last pixel written   27
Record latency, last pixel written to last surface  12,381
result, including start, window lead of 51 cycles,
12 passes of 1,024 cycles, the 7 sums of the last
pass (section 6.4) and the last fit
Record latency, surface result to rec_valid         6
Record latency, total                               12,414    12,800
Chip interval                                       12,288    12,400
==================================================  ========  ======

L0 is made of the 15 cycles of the delay structure and 12 register stages:
the port and sample registers, four butterfly and two twiddle stages, three
intensity stages and the write register. The last pixel of a chip is pixel 15
of look 3 in range bin 63. Its latency is L0, since bitrev4(15) = 15, and all
other pixels of that look are written earlier, so the first step of the
record latency is L0. There is no gap between chips in the correlator,
because the window stream of the next chip starts during the last pass of the
current one, so the chip interval is exactly 3P x 1,024 cycles.

6.4 Scaling with the lag-unit count
-----------------------------------

The lag-unit count sets the pass count P = ceil(49 / LAG_UNITS) of section
1.1 and the number of lags in the last pass of each pair,
n = 49 - (P - 1) x LAG_UNITS. The chip interval is 3P x 1,024 cycles. Each
pass hands its LAG_UNITS sums to the surface memory and the peak search one
per cycle, and the fit of a surface starts after lag 48, which is sum n of
the last pass. The record latency is therefore as follows.

::

    record latency = 3P x 1,024 + 119 + n cycles

At 14 units n = 7, which gives the 12,414 cycles of section 6.3. If trial
synthesis moves LAG_UNITS, both limits are restated in proportion to the
pass count, as 3,100 P and 3,200 P cycles. The rule and the limits give the
figures below.

=========  ===  ===  ==============  ======  ==============  ======
LAG_UNITS  P    n    Chip interval   Limit   Record latency  Limit
=========  ===  ===  ==============  ======  ==============  ======
14         4    7    12,288          12,400  12,414          12,800
16         4    1    12,288          12,400  12,408          12,800
21         3    7    9,216           9,300   9,342           9,600
25         2    24   6,144           6,200   6,287           6,400
28         2    21   6,144           6,200   6,284           6,400
=========  ===  ===  ==============  ======  ==============  ======


7 Framing
=========

A chip opens with an accepted word that has spec_sop high. The next three
words are header words 1 to 3 and the following 4,096 words are samples. The
context entry of the chip (ID and scales, and later the centroid shift) is
committed when sample 4,095 is accepted, and that commit is counted in CHIPS.

Words accepted while no chip is open and with spec_sop low are dropped. A run
of such words counts one framing error, so a chip sent without spec_sop is
dropped and counted once.

A word with spec_sop accepted inside a chip, before its sample 4,095, cuts that
chip and opens a new chip with the word as its header word 0. The cut chip
counts one framing error and is discarded with its header, its energies and
any frame of it that is unfinished or still in the pipeline. It leaves no
context entry and no record, and its look bank goes to the new chip. The
record of the next complete chip carries the ID and scales of that chip.
Because nothing is committed for a cut chip, cut chips in a row (three, for
example) never fill the context queue. A cut acts whatever the value of
CTRL.ENABLE, which is looked at only between chips.

A commit or framing error counted at the edge at which a counter clear acts
is kept as the first event of the new count (section 8).


8 Control and status
====================

The control and status registers sit behind an APB3 slave clocked by pclk
(SVE Engine Interface, section 5). Reads and writes are served from registers
in the pclk domain, so an access does not wait for clk_core.

apb_pready, apb_prdata and apb_pslverr come from flops, and apb_pready is low
in reset. The slave starts an access at every rising edge of pclk at which
apb_psel is 1 and apb_pready is 0, whatever apb_penable is. At that edge it
performs the write or loads the read data, loads apb_pslverr and raises
apb_pready for one cycle. A normal transfer therefore has no wait state. An
access whose setup phase fell in the slave's reset starts at the first edge
after that reset and completes with correct data.

The slave is in reset from the fall of presetn until its reset synchronizer
has released, two pclk edges after presetn rises (at once in scan mode). An
access presented when presetn rises completes no later than the eighth pclk
rising edge after the rise. Until the reset state of the core has crossed into
pclk, the slave treats the core as in reset, so a write to CTRL or CLEAR in
that time completes with apb_pslverr and has no effect.

A write of 1 to CLEAR clears the counters CHIPS, RECORDS and FRAMING in the
core. The request crosses to clk_core by handshake (section 9.4) and acts at
one clk_core edge, given with the edge of each counted event in the SVE Engine
Interface, section 6.1. At that edge each 16-bit counter loads the counter's
own event of that edge (1 or 0), so a clear and an event at the same edge
leave a count of one. Release 1.1 loaded 0 there and lost the event; release
1.2 brought in the present rule.


9 Clocks, resets and crossings
==============================

9.1 Clocks
----------

The block has two clocks, asynchronous to each other, listed below with their
periods in each mode.

=========  ======================  ===============  ======  ==========================
Clock      Source                  Functional       Shift   Clocks
=========  ======================  ===============  ======  ==========================
clk_core   focusing core           8.333 ns         50 ns   everything but the APB
                                                            slave
pclk       housekeeping processor  20 ns            50 ns   the APB slave and the pclk
                                                            side of each crossing
=========  ======================  ===============  ======  ==========================

9.2 Clock gating
----------------

Every clock gate is an sve_clock_gate (sg13g2_slgcp_1) whose CLK input is the
free clk_core, so all gates stand at the same level of the clock tree. The
SCE input of every gate is tied to scan_en, so scan_en opens all of them. The
enable that a gate latches while clk_core is low decides the rising edge that
ends the same cycle, exactly as a load enable in front of the flops would.

The datapaths of the three processing groups sit behind one group gate each,
enabled by the activity signal of the group. The group gates are listed
below.

==================  ======================================  ===============================  ===========
Gate                Registers                               Enabled while                    Enable duty
==================  ======================================  ===============================  ===========
u_look_gate         sve_ifft16, sve_intensity,              a sample, a frame or an energy   0.223
                    sve_look_writer, sve_doppler            is in flight
u_corr_gate         sve_corr_window, sve_lag_unit,          a chip is being correlated or    1.000
                    sve_corr_results, sve_peak_search       its last surface is in the
                                                            peak search
u_est_gate          sve_lsq_fit                             surface results wait or a fit    0.0007
                                                            runs
==================  ======================================  ===============================  ===========

Register banks that hold their value in most cycles have a bank gate of
their own in place of a load enable. A bank inside a gated group takes the
group's enable AND its own load condition, which gives the edges of the
group clock with the load enable applied. Each enable comes from a flop or
from about four gate levels behind flops (and rec_ready for the record skid
bank). The bank gates are listed below, with the share of clk_core cycles in
which each enable is high in the workload window of the testbench (RTL, 36,865
cycles).

=====================================  ======================  ===========================================  =====  ===========
Gate                                   Bank                    Enable                                       Flops  Enable duty
=====================================  ======================  ===========================================  =====  ===========
u_corr_results.u_results_shift_gate    results_shift           corr_active AND (results_load OR             364    0.0146
                                                               results_pending not zero)
u_corr_ctrl.u_look_rdata_q_gate        look_rdata_q            look_read_done (a look memory was read in    128    0.499
                                                               the cycle before)
u_record_out.u_skid_data_gate          skid_data               record_valid AND (skid_valid OR (rec_valid   80     0.0000
                                                               AND NOT rec_ready))
u_spec_in.u_entry_chip_id_gate         entry_chip_id,          a header word 0 opens a chip                 48     0.00003
                                       3 entries
u_spec_in.u_entry_along_scale_gate     entry_along_scale       header word 2 is taken                       48     0.00003
u_spec_in.u_entry_cross_scale_gate     entry_cross_scale       header word 3 is taken                       48     0.00003
u_spec_in.u_entry_centroid_gate        entry_centroid          centroid_valid                               48     0.00005
=====================================  ======================  ===========================================  =====  ===========

The bank gates hold 764 flops. Within an entry field the entry is still
selected on D, because the three entries of a field load in different
cycles.

results_pending counts the shifts left before results_shift is all zero. It
is set to the lag-unit count at a hand-over and in reset, because a reset can
cut a hand-over with sums still in the register. look_read_done is set in
reset for the same reason, and relies on the look memories holding their
read data between reads.

The correlator window (sve_corr_window, 824 flops) shifts at every edge of
the correlator clock and has no load enable, so a bank gate would take the
group's enable and save nothing. It stays on the group clock.

No gated bank has a reset, and every flop with a reset keeps it
asynchronous, so a closed gate never delays a reset.

The port registers, skid buffers, chip context queue control, record
register and credits, correlator control (sve_corr_ctrl, which makes the
correlator's enable), APB slave, synchronizers and handshake flops stay on
the free clock. They must see a transfer or a request before anything else
is awake. The flags that wake a group (the count of written chips, credits
and pending results) are kept on the free clock for the same reason.

9.3 Resets
----------

Both resets are active low, asserted asynchronously and released through
sve_reset_sync, two flops on the clock of the same domain. With scan_mode
high both resets come straight from their pins. What each reset does alone is
listed below.

=============  ==================================================  ==========================================
Reset          Clears                                              Leaves running
=============  ==================================================  ==========================================
rst_core_n     the clk_core control registers, chips in flight     APB registers and CTRL.ENABLE, the pclk
               (no record for them), counters, look banks back to  side of each crossing. APB writes to CTRL
               bank 0, spec_ready and rec_valid low                and CLEAR are refused while the core is
                                                                   seen in reset (SVE Engine Interface,
                                                                   section 6).
presetn        APB registers (CTRL.ENABLE back to 1), the pclk     the core, with its chips, records and
               side of each crossing, apb_pready low               counters
=============  ==================================================  ==========================================

Not every clk_core register has a reset. The gated banks (section 9.2) and
the holding registers of the status snapshot (section 9.4) have none.

The other domain samples the reset state through a two-stage synchronizer, so
a reset must last two periods of the other domain's clock plus one period for
the sampling phase. The minimum length of each reset follows from that.

=============  ================  ========================  =========
Reset          Seen by           Needs                     Minimum
=============  ================  ========================  =========
rst_core_n     pclk side         3 x 20 ns = 60 ns         100 ns
presetn        clk_core side     3 x 8.333 ns = 25 ns      100 ns
=============  ================  ========================  =========

100 ns is five pclk periods and covers both with margin. In shift mode
scan_mode is high, the resets act straight on the flops and no synchronizer
takes part, so 100 ns is two 50 ns periods and far above the reset pulse width
of the cells.

The internal core reset ends at the second clk_core rising edge after
rst_core_n rises. With CTRL.ENABLE at 1, spec_ready is high no later than the
eighth clk_core rising edge after the rise.

9.4 Crossings
-------------

The two domains cross at four places, each through a wrapper, as listed below.

================  ======================  ==================================================
Signal            Direction               Method
================  ======================  ==================================================
CTRL.ENABLE       pclk to clk_core        two-flop synchronizer (sve_sync_bit)
Counter clear     pclk to clk_core        level request and acknowledge, sve_sync_bit each way
Status snapshot   clk_core to pclk        request and acknowledge, data held stable from the
                                          request until the acknowledge has crossed back
Reset state       each way                sve_sync_bit
================  ======================  ==================================================

Each side of a handshake ignores the level of the other until both reset
states have crossed, so a reset of either domain alone never creates a false
request. The core side of the ENABLE synchronizer resets to 0, so after a core
reset no chip is taken until the value of CTRL.ENABLE has crossed.

The pclk side copies the snapshot on the synchronized request, and it learns
of a core reset only through its own synchronizer. The holding registers of
the snapshot therefore have no reset, so that neither reset changes them
while a copy can still sample them. The pclk side zeroes its copies while it
sees the core in reset, and copies only on a request raised after a capture.


9.5 Clock tree
--------------

The clock tree is the project's own, built by the flow's clock-tree hook on
the placed block. Its structure follows from the floorplan and the clock
pins. clk_core enters on the south edge at x = 1,436.64 um, pclk on the north
edge, and the registers fill the middle band and the east strip beside
u_surf (section 12.2). The core is cut into a grid of 4 x 4 regions of
504 x 358 um, and every clk_core register sees the same path: trunk, region
tap, one cell at the gate level, then three buffer levels. The tree builder
is handed only the two port nets, each with one load, and adds no cell.

The trunk starts at an sg13g2_buf_16 beside the clk_core pin. A feed rises to
half the core height east of the south macro row, turns and reaches the core
centre, 1,134 um in all with one repeater. From the centre an H-tree of
sg13g2_buf_16 splits each box in two along the side with more regions, so the
branches to every region have the same length and the same cells. A buffer
every 600 um gave 0.2 ns less insertion delay at the clock-tree stage than a
buffer every 300 um. A node or tap that would fall inside a macro keep-out
moves to its nearest free edge.
The trunk nets carry a non-default rule of double width and double spacing.

Each region takes one tap for every eight loads, at most four, all driven
from the last node of the H-tree, so that every tap stands at the same level.
The loads of a tap are the cells of the gate level and the SRAM clock pins
(section 11):

- a clone of each clock gate that has registers in the region. The gate's
  CLK is on the tap, GATE on the gate's own enable net, and SCE on the
  nearest net of the scan_en tree with a free load. A region with fewer than
  eight registers of a gate joins the nearest larger region of that gate,
  and a region with more than 512 registers of a gate gets two clones.
- a branch cell (sg13g2_buf_1) for the registers on the free clock, chosen
  because its delay at that load (0.16 ns at the slow corner) is closest to
  that of sg13g2_slgcp_1 (0.19 ns).

Below the gate level every net has the same three levels: an sg13g2_buf_8
beside the gate or branch cell, then two levels of clusters formed from
placement by recursive bisection, each of at most eight loads (seven on the
free clock, section 12.5). A small net keeps the depth through buffers with a
single load. Each buffer is the smallest of sg13g2_buf_1 to sg13g2_buf_16
whose output slew at the typical corner stays within 100 ps, two thirds of
the sign-off limit of 150 ps at the clock pins. The estimated load at which
each size reaches 100 ps is listed below (typical Liberty, 0.1 ns input
slew).

==============  ==============
Buffer          Load limit
==============  ==============
sg13g2_buf_1    22 fF
sg13g2_buf_2    44 fF
sg13g2_buf_4    85 fF
sg13g2_buf_8    176 fF
sg13g2_buf_16   349 fF
==============  ==============

pclk is built the same way below its port, without a trunk.

No fanout in the tree exceeds eight, the limit of the kit's Liberty, and the
hook stops with an error on any clock net that does. The tree has no dummy
load. The arrivals of the clk_core registers must lie within 0.7 ns of each
other at the slow corner (section 13.3), their mean must be at most 2.4 ns
at the slow corner so that the chip can balance the block against its other
blocks, and the SRAM clock pins lead the registers as given in section 11.
make clock-report judges all three on the final block, with the cells of the
tree by level and the dummy-load count. Its figures for the final block of
run 26 are listed below (SPEF views, sign-off derates).

=================================  ==================  ==================
Quantity                           Slow corner         Fast corner
=================================  ==================  ==================
clk_core registers                 5,522               5,522
Insertion delay, min               1.857 ns            0.768 ns
Insertion delay, mean              2.083 ns            0.869 ns
Insertion delay, max               2.311 ns            0.971 ns
Skew                               0.454 ns            0.202 ns
SRAM clock lead                    0.599 to 0.838 ns   0.248 to 0.337 ns
pclk insertion, mean               0.659 ns            0.269 ns
pclk skew                          0.142 ns            0.058 ns
=================================  ==================  ==================

The clk_core tree holds 1,004 cells in run 26: 33 of the trunk and taps
(levels 1 to 7), 49 gates and 11 branch cells (level 8) and 911 leaf
buffers (levels 9 to 12). The ECO stage's clock-slew step put an
sg13g2_buf_8 behind eight leaves, whose registers are the only ones at a fourth leaf level, and one
in front of the clock pins of two SRAMs, counted as branch cells. pclk's
tree holds 24 cells, one of them the same step's sg13g2_buf_8 behind a leaf.
The clock-tree stage's wire estimate put the mean insertion at 2.37 ns.

Each gate clone takes its enable from the gate's one enable flop or logic,
over a net that the flow buffers, and not from a flop beside it or a clone
of the enable flop. A flop added after the scan chains are stitched would be
outside them. Sign-off times every clone's enable at both corners.


10 Test
=======

The block has full scan, inserted and stitched by the flow. The scan ports are
declared in the RTL with scan_out tied low until the chains are stitched. The
chains are listed below.

========  ==============  ==============================================
Chain     Ports           Flops
========  ==============  ==============================================
0 to 6    scan_in[0..6],  clk_core flops, balanced in length, stitched by
          scan_out[0..6]  location
7         scan_in[7],     pclk flops only
          scan_out[7]
========  ==============  ==============================================

No chain mixes clocks, and no chain ends on the first stage of a
synchronizer. scan_mode makes both resets come straight from their pins, and
scan_en opens the clock gates. Shift runs at 20 MHz with both clocks at
50 ns. The SRAM macros are not in the chains, and their BIST inputs are tied
low.


11 Memories
===========

The five macros are wrapped by sve_sram_2p512x32, which ties A_DLY and B_DLY
high and the BIST inputs low. Their use is listed below.

==================  ============================  ====================  ===================
Instance            Contents                      Port A                Port B
==================  ============================  ====================  ===================
u_look0 to u_look3  look k of two chips, bank b   look writer, one      correlator reads
                    at words 256b to 256b + 255,  byte-masked write
                    four pixels per word          per pixel
u_surf              surfaces of two chips, word   correlator results    peak search reads
                    256b + 64k + l, 26-bit sums
==================  ============================  ====================  ===================

The look writer takes a bank only after the correlator has issued its last
read of it, and the correlator starts a chip only when all its pixels are
written, so one address is never read and written in the same cycle. Read
data is captured in a flop beside the macro with no logic before it, because
the clock-to-output delay is 6.62 ns of the 8.333 ns period at the slow corner
(2.41 ns at the fast corner).

The write inputs need up to 1.03 ns of hold at the slow corner on data and
mask (A_DIN, A_BM), 0.85 ns on the address and 0.41 ns on the controls, and
0.40 ns on data and mask at the fast corner. The macro clock pins are clocked
0.5 to 0.9 ns ahead of the mean register clock arrival at the slow corner. The
lead is taken from the read paths and the write inputs together. Every
nanosecond of lead adds one to the setup slack of the read paths and to the
hold slack of the write inputs, and takes one from the setup slack of the
write inputs, which have over 5 ns to spare. The read paths bind the lower
bound: their worst setup slack at the slow corner falls to zero at a lead of
about 0.3 ns, so 0.5 ns keeps at least 0.2 ns of it. The upper bound is not
set by timing. The clock pins of each macro hang on the tap of their region
(section 9.5), one level above the clock gates, so they lead the registers
by the gate level and the three leaf levels. With a buffer of their own at
the gate level the pins led by 0.58 to 0.69 ns at the clock-tree stage but
by only 0.45 to 0.51 ns on a trial's routed block, so they have none, and
the clock-tree hook only reports the lead. The ECO stage measures each pin
on the routed block and changes it only if it lies outside the window. A
pin that leads by less
than 0.5 ns moves one level up the trunk, and a pin that leads by more than
0.9 ns gets an sg13g2_buf_2 of its own. Hold that the lead leaves open on the
write inputs is repaired at both corners.

The margins of the routed block are listed below, with the lead of each macro
at both corners (run 26, make sram-hold on the SPEF views, whose wire
capacitance is scaled for each corner as sign-off scales it). The lead is the
smaller of the leads of the macro's two clock pins, and write hold is the
worst of the data, mask, address and control pins.

=======  ==========  ==========  ==========  ==========  ===========  ===========
Macro    Lead slow   Lead fast   Read setup  Read setup  Write hold   Write hold
         (ns)        (ns)        slow (ns)   fast (ns)   slow (ns)    fast (ns)
=======  ==========  ==========  ==========  ==========  ===========  ===========
u_look0  0.599       0.248       0.550       5.341       0.565        0.169
u_look1  0.684       0.291       0.707       5.421       0.412        0.140
u_look2  0.838       0.337       0.476       5.311       0.318        0.110
u_look3  0.741       0.273       0.439       5.265       1.085        0.359
u_surf   0.649       0.273       0.919       5.480       0.318        0.070
=======  ==========  ==========  ==========  ==========  ===========  ===========

The ECO stage's clock-slew step put an sg13g2_buf_8 in front of the clock
pins of u_look0 and u_surf, whose wires from their taps broke the slew
limit, and their leads are the smallest. u_surf's
write hold at the fast corner (0.070 ns on B_ADDR[8]) is the smallest
margin of the block. Both clock pins of every macro arrive together.


12 Floorplan
============

12.1 Size
---------

The die is a rectangle with a 1.4:1 ratio and its long side west to east. Its
outline was fixed at RTL freeze from the synthesized netlist of the frozen
RTL, and the floorplan takes the die and core as fixed numbers, so a later
netlist does not move the pins, the macros or the grid. The outline is listed
below.

==========================  ==================================================
Quantity                    Value
==========================  ==================================================
Die                         0 0 2,037.42 1,455.30 um (1.400:1)
Core                        10.08 11.34 2,027.04 1,443.96 um
Core size                   2,016.96 x 1,432.62 um (4,202 sites by 379 rows)
Core to die edge            11.34 um south and north, 10.08 um west,
                            10.38 um east
Starting utilization        51.9%
==========================  ==================================================

The outline is derived from the cell area of the frozen RTL. Synthesis gave
48,779 standard cells with 746,134 um^2 of area, counted as they stand after
the scan swap (every flop as its scan twin) and without the buffers that
synthesis inserts and the floorplan removes. The five macros add
753,251 um^2. The core must hold both at a starting utilization of 52%,
counting cells and macros over the core area.

::

    core area = (746,134 + 753,251) um^2 / 0.52 = 2,883,433 um^2

The core starts three rows (11.34 um) inside the south and north die edges, so
the die height is the core height plus 22.68 um. The core height is the
smallest whole number of 3.78 um rows for which the core holds the area above.
A core of 378 rows holds 2,874,369 um^2 and one of 379 rows 2,889,537 um^2, so
the core is 379 rows (1,432.62 um) high and the die 1,455.30 um. The die width
is 1.4 times the die height, 2,037.42 um. The core width is the die width less
20 um, rounded down to whole sites of 0.48 um, which gives 4,202 sites. The
core left edge is placed on the site grid about 10 um inside the west die
edge, at 10.08 um, which leaves 10.38 um at the east edge. The utilization of
the fixed core is 1,499,385 / 2,889,537 um^2 = 51.9%.

12.2 Placement
--------------

The macros are 685.49 x 219.77 um, with all signal pins on one long edge in
Metal2 (the south edge in R0). They stand in two rows along the north and
south core edges, with the middle band between them for the datapaths. Their
places are listed below.

==================  ==============================================  ===========  =============
Object              Place                                           Orientation  Pins face
==================  ==============================================  ===========  =============
u_look2, u_look3    north row, against the north core edge, from    R0           south
                    the west core edge, 5 um apart
u_look0, u_look1    south row, against the south core edge, from    MX           north
                    the west core edge, 5 um apart
u_surf              east part of the middle band, 200 um from the   R0           south
                    east core edge, centred on the band
==================  ==============================================  ===========  =============

The look macros keep a standard-cell keep-out of 20 um and u_surf one of
40 um on each side. The 200 um strip between u_surf and the east core edge
runs the full height of the core and holds the estimator and the record port
registers, whose cells take about 140,000 um^2, so that none of their nets
has to go round the macro.

The units follow the data from west to east. The look former takes the west
end of the middle band beside the spectrum pins, and the correlator its centre
between the macro rows. The estimator and the record port take the east strip
beside u_surf and the record pins, and the APB slave the north-east corner
beside the APB pins.

12.3 Pins
---------

Each interface has one die edge, and every signal pin has a fixed place that
is computed from the floorplan, so that a rebuilt block keeps its pins where
the chip routes to them. Pins on the west and east edges are in Metal3, pins
on the north and south edges in Metal2. Each pin is a 0.20 x 0.72 um
rectangle that abuts the die edge and is centred on a routing track of its
layer (every 0.42 um from y = 0 on Metal3, every 0.48 um from x = 0 on
Metal2).

Pins stand on every second track, 0.84 um apart on Metal3 and 0.96 um apart
on Metal2. On adjacent tracks only the narrow Via2 pad (0.20 um across the
track) would fit on neighbouring pins, because the pad turned across the
track is 0.29 um wide and leaves 0.175 um to the next wire, against a
spacing rule of 0.21 um. The free track between pins lets the chip and the
block each land any via on every pin. Each bus is contiguous and in index
order, with bit 0 at the south or west end, and its control signals stand
beside it. The groups of one interface are parted by three empty places. The order
of the groups and the span of each edge are listed below.

=====  ======  ==================================================  ====  ======  ========================
Edge   Layer   Groups, from the south or west end                  Pins  Places  Span (um)
=====  ======  ==================================================  ====  ======  ========================
west   Metal3  spec_valid, spec_sop, spec_ready; spec_data         35    38      y = 712.32 to 743.40
east   Metal3  rec_valid, rec_ready; rec_data                      82    85      y = 692.58 to 763.14
north  Metal2  apb_paddr; apb_pwdata; apb_prdata; apb_psel,        83    92      x = 1,839.36 to 1,926.72
               apb_penable, apb_pwrite, apb_pready, apb_pslverr,
               presetn, pclk
south  Metal2  clk_core, rst_core_n; scan_en, scan_mode; scan_in;  20    29      x = 1,436.64 to 1,463.52
               scan_out
=====  ======  ==================================================  ====  ======  ========================

The spans follow the units that the pins serve. The spectrum pins are
centred at the core's mid-height (y = 727.65 um), beside the look former at
the west end of the middle band, and the first place is the first track at
or above 727.65 - 37 x 0.84 / 2 um. The record pins are centred in the same
way on u_surf's mid-height, which is also the core's, beside the record
register in the east strip. The APB pins end on the last track at or below
100 um west of the east core edge (1,927.04 um), over the APB slave in the
north-east corner. The clock, reset and scan pins start on the first track
at or beyond 50 um east of u_look1, whose east edge lies at 1,386.37 um,
which keeps clk_core at x = 1,436.64 um, where the clock tree was built from
in release 1.0. The scan buses stay whole on the south edge, so chain 7,
whose flops are in the north-east corner, has long wires to its ports. Its
paths are timed in shift mode at 50 ns.

Every place lies outside the core, 10.08 um or more from the standard-cell
rows, the keep-outs and the Metal5 straps. The TopMetal1 straps start
11.12 um inside the south and north die edges and 27 um inside the west and
east edges. No pin therefore lies under a keep-out or a strap.

12.4 Routing and power grid
---------------------------

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry no signal.

The grid has Metal1 rails along the rows, Metal5 straps running west to east
over the whole core and across the Metal4 supply pins of the macros, and
TopMetal1 straps running south to north. The Metal5 straps are 1.8 um wide
and repeat every 37.8 um, so that both nets cross every macro's 47 um supply
band, and the TopMetal1 straps are 4 um wide at a pitch of 75.6 um. The
TopMetal1 straps are the supply pins of the block (VDD and VSS), and
TopMetal2 is left to the chip. Static IR
drop must stay within 2.5% on each rail at this level, with the supply fed
where the TopMetal2 straps of the chip cross the TopMetal1 straps of the block
(SVE Engine Integration Notes, section 3). The chip holds the rest of its
drop budget above this level.

Every net that crosses an SRAM's edge is protected against antenna damage.
Each connected input pin of each SRAM has an sg13g2_antennanp diode in the
halo row next to the pin, and each gate input on a net that an SRAM output
drives has one beside the gate. The diodes are placed before global routing,
and again after the last repairs for any pin whose net those repairs changed,
so that every route, including a later one, has them. The antenna rule is
checked twice: by sign-off, on the LEF's antenna figures, and on the block's
GDS with the metal and gates inside the SRAMs, by the kit's antenna deck made
strict, in which a diode or driver protects a gate only from the layer that
joins it upward. In that check a metal ratio up to 220 against the rule's 200
may stand, and is listed.

12.5 Spare cells
----------------

Groups of spare cells are spread over the standard-cell area so that a late
logic fix can be made by a change of the metal and via layers alone. Each group
holds the cells listed below, chosen for the usual content of such a fix: a
missing inversion or gate, a changed condition, a select or bypass, a
repeater, and a missing register stage.

================  =====  ==================================================
Cell              Count  Typical use in a change
================  =====  ==================================================
sg13g2_nand2_1    2      gating a condition, building an AND with an inverter
sg13g2_nor2_1     2      combining two conditions or resets
sg13g2_a21oi_1    1      a condition with an override, in one stage
sg13g2_o21ai_1    1      the complement of the a21oi_1 case
sg13g2_mux2_1     1      a select or a bypass
sg13g2_inv_1      2      polarity, or an AND or OR from the gates above
sg13g2_buf_2      1      a repeater, or the clock of the spare flop
sg13g2_sdfrbpq_1  1      a missing register or pipeline stage
sg13g2_tielo      4      ties of the inputs above
================  =====  ==================================================

Each group is about 17 x 11 um, three rows of cells, with 177.8 um^2 of
cell area. The group centres lie on a staggered grid over the core, 10 um
inside its edges, with the rows about 141 um apart and the points of a row
about 166 um apart, every second row shifted by half of that. A point that
falls inside a macro keep-out (section 12.2, widened by 12 um) moves to the
nearest edge of it that is free, so that the cells along the keep-outs keep
a group close, and a point that has no free edge within one row pitch is
dropped. The groups therefore cover the middle band, the east strip beside
u_surf and the rows east of the look macros. They lie inside the core,
10 um or more from the pins. The detailed placer legalises the groups, and
they are then fixed (FIRM), so that neither the clock tree nor any repair
moves them.

Every standard cell should have a group within about 100 um, measured
between the centre of the cell and the mean centre of the cells of the
group, and the floorplan check holds it to 105 um. The figures below come
from the placed block of run 16, the release 1.1 build (make
check-floorplan).

=========================================  ==============================
Quantity                                   Value
=========================================  ==============================
Groups                                     123
Grid pitch (points, rows)                  166 um, 141 um
Spare cell area                            21,871 um^2
Share of the other standard cells          2.66% of 821,232 um^2 placed,
                                           2.39% of 915,541 um^2 routed
Largest distance from a cell to a group    103.2 um
Mean distance from a cell to a group       54.9 um
=========================================  ==============================

The share lies above the 1% to 2% that the plan aimed at. The groups along
the keep-out edges and the west pins, which the reach needs, add 18 to the
105 of a plain grid.

Spare instances are named spare_gNNN, followed by the cell kind and an index
(spare_g012_nand2_0, spare_g012_flop_0, spare_g012_tie_0), the groups
numbered row by row from the south-west. Their tie nets are named
spare_gNNN_low_K. Every input of a spare cell is tied low, and no tie
drives more than eight pins, the fanout limit of the kit's Liberty. One tie
serves the flop alone, so its clock is held at 0 and the flop stays in
reset. Outputs are left open. Every spare cell carries dont_touch except
the flop, because the tree builder stops on a dont_touch flop (ODB-0370).
Its clock pin is on a tie net, so the tree does not reach it.

Release 1.2 (ECO 1, section 8) used five spare cells of two groups, listed
below with the counter whose bit 0 they serve. Each counter takes its term
from the group nearest its flop. The group nearest CHIPS and FRAMING holds
one sg13g2_a21oi_1, so FRAMING takes the sg13g2_mux2_1 of the same group.
The mux selects the event while the clear is high, which equals the OR
because the old next state of bit 0 is then 0. Distances are from the cell
centre to the centre of the flop (run 17).

========  ===================  ======================================  ===========
Counter   Group                Cells                                   Distance
========  ===================  ======================================  ===========
CHIPS     spare_g103           a21oi_0 (clear, event, old next state)  55 to 57 um
                               and inv_0
RECORDS   spare_g116           a21oi_0 and inv_0                       83 to 89 um
FRAMING   spare_g103           mux2_0 (select clear, event, old next   26 um
                               state)
========  ===================  ======================================  ===========

A change that uses a spare flop connects it as listed below.

=========  ===================================================================
Pin        Connection in a metal-only change
=========  ===================================================================
CLK        a leaf net of the clock tree with fewer than eight loads, or the
           group's sg13g2_buf_2 driven from a leaf net, with part of that
           leaf's loads moved onto it where the leaf is full
RESET_B    the nearest net of the reset tree of its domain, after the
           scan_mode bypass of sve_reset_sync (rst_out_n of u_core_reset or
           u_apb_reset and the buffers behind it)
D          the new logic
SCE        the nearest net of the scan_en tree
SCD, Q     spliced into the nearest chain of the same clock
=========  ===================================================================

Every flop in use must be on a chain. The floorplan and scan checks leave a
spare flop out only while its D is still on its tie. A splice changes that
chain's length and the scan figures of section 10, which are then renewed
with it.

The clock is the hard part of such a change. The tree of section 9.5 keeps
every leaf of the free clk_core at seven loads or fewer, so each of them has
a slot for a spare flop, while the leaves of the gated nets hold up to eight.
A spare flop clocked from a slot moves that leaf's arrival by about 0.02 ns
at the slow corner and 0.01 ns at the fast corner. The reach of the slots
from the spare groups is listed below (make spare-reach on the final block
of run 26, distances from the group's flop to the leaf buffer, Manhattan). In release 1.0, 476 of 955 leaf nets drove eight loads,
and the nearest leaf with room lay a median of 85 um from a group on the
free clock, 151 to 298 um on the gated clocks and about 960 um for pclk.

=========================================  ==============  ==============
Quantity                                   Free clk_core   Any domain
=========================================  ==============  ==============
Leaf nets that drive registers             99 with room    737, 499 at 8
Median distance to a leaf with room        248 um          68 um
Largest distance                           936 um          502 um
Groups with a slot within 100 um           28 of 123       82 of 123
=========================================  ==============  ==============

The free clock's registers are few (662 in release 2.2, most of them port
and control registers), so several regions, the top row and the rows east of
the south look macros among them, hold no free leaf at all. A fix whose new
register belongs to a gated group takes a slot on that group's leaf, which
the second column covers. A group with no slot within about 100 um of its
own domain needs a long stub or a split leaf, whose delay must be timed
again at both corners against the SRAM write-hold margins of section 11, and
such a change is better made with base layers.


13 Timing
=========

13.1 Clocks and corners
-----------------------

Timing holds in both modes at the slow corner (1.08 V, 125 C) and at the fast
corner (1.32 V, -40 C for the standard cells, -55 C for the SRAM model), with
extracted parasitics and 5% OCV. Both clocks have 0.25 ns of setup uncertainty
and 0.05 ns of hold uncertainty in both modes.

13.2 Port budgets
-----------------

Each interface has a budget outside the block, counted from the mean clock
arrival. The time left inside is the period less the budget and the setup
uncertainty, as listed below. Each port is driven by sg13g2_buf_4 and loaded
with 10 fF.

=================  =====  ====================  =============  ==========================================
Ports              Mode   Budget, in and out    Time left      Design inside
=================  =====  ====================  =============  ==========================================
spec_*             func   5.4 ns                2.68 ns        one flop at each pin, spec_ready from a
                                                               flop, skid buffer
rec_*              func   3.3 ns                4.78 ns        rec_valid and rec_data from flops,
                                                               rec_ready only into flops
apb_*              func   10 ns                 9.75 ns        read data registered at the setup edge,
                                                               outputs from flops
scan_in/out[0..6]  func   30% (2.50 ns)         5.58 ns        static in functional mode, chains 0 to 6
scan_in/out[7]     func   30% of pclk (6.0 ns)  13.75 ns       static in functional mode, chain 7
scan_en/scan_mode  func   2.50 ns to clk_core,  5.58 ns,       static in functional mode; they reach flops
                          6.0 ns to pclk        13.75 ns       of both clocks
all ports          shift  30% (15 ns)           34.75 ns       scan_in into the first flop of a chain
=================  =====  ====================  =============  ==========================================

13.3 Stage balance
------------------

The arithmetic stages of the look former, the peak search and the estimator
are planned at 4.3 to 4.8 ns of logic at the slow corner. Rounding enters the
butterfly adders as a carry, saturation is decided beside the adder, and the
squares and twiddle products are split into partial products across two
stages, so that no stage holds a short step alone. The stage registers carry
their stage in their names (ifft_s<n>, twiddle_s<n>, intensity_s<n>,
doppler_s<n>, peak_s<n>, peak_run, peak_div, peak_cdiv and lsq_s<n>), so that
a script can group them. The worst setup slack of each stage must lie within
1.2 ns of the others, which leaves about 0.7 ns for clock skew and wire
differences between the west and east units. The script is run on the trial
placement and again on the routed design.

The broadcast registers of the correlator (reference pixel, pass index and
masks) are cloned by location after placement, and the clones pass
equivalence. Trial placement must reach a worst slack of -0.42 ns (5% of the
period) or better at the slow corner, with scan flops, clock gates, OCV and
uncertainty.

13.4 Exceptions
---------------

clk_core and pclk are asynchronous groups. The paths between them, and the
paths from the reset pins, is held to a maximum delay of 8.333 ns (one clk_core
period). This keeps the snapshot data and each synchronizer input settled
within one period of its launch, well before the acknowledge or the second
synchronizer stage samples it. No other exception is used.


14 Releases
===========

The releases of the block are listed below.

=======  ======================================================================
Release  Content
=======  ======================================================================
1.0      The block as first released (run 13).
1.1      Release 1.0 rebuilt with fixed pin places, spare-cell groups and
         shift-mode Liberty views. The RTL is unchanged (run 16).
1.2      ECO 1, the counter clear rule of section 8. It is a metal-only change
         made with spare cells on the release 1.1 database.
2.0      A new base-layer build with release 1.2's function, outline, pins and
         interface. The counter clear rule is in the RTL, and the clock tree
         is built of sg13g2_buf_8 for lower power (section 9.5).
2.1      A new base-layer build with release 2.0's function, outline, pins and
         interface, the designed clock tree of section 9.5 and the register-bank
         gates of section 9.2 (run 21).
2.2      Release 2.1 with the status snapshot holding registers taken off the
         core reset (section 9.4), so that a read across a core reset returns a
         whole snapshot. A new base-layer build (run 23).
2.3      Release 2.2's RTL, outline, pins and interface, with antenna diodes at
         every net that crosses an SRAM's edge (section 12.4). A new
         base-layer build (run 26).
=======  ======================================================================
