=========
Flow runs
=========

Each row is one run of the flow that decided something. Slack figures are at
the slow corner in sign-off's functional view, with the parasitics the stage
had. The records beside this file give the tool lines and the diagnosis.

===  =========================  =============  ========  ========  =========  =========  ========  ===============
Run  What                       Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow   DRC       Cell area (um2)
===  =========================  =============  ========  ========  =========  =========  ========  ===============
01   trial synthesis, 21 units  synthesis      -         -         -          -          -         811,519
02   trial placement, 21 units  placement      +0.04     0         -0.49      15.3% est  -         811,519
03   placement, 14 units        placement      +0.22     0         -0.53      16.0% est  -         735,768
03   first clock tree           clock tree     -0.25     -1.26     +0.02      -          -         735,768
03   SRAMs clocked early        clock tree     +0.18     0         +0.02      -          -         735,768
04   global routing             global route   +0.18     0         +0.02      0          -         735,768
05   u_surf at the east edge    sign-off       -3.004    -108.8    -0.112     0          0 routed  735,768
06   200 um east strip          sign-off       -0.170    -0.785    -0.024     0          0 decks   735,768
07   rebalanced stages          placement      -         -         -          -          -         746,134
08   ECO, first round           ECO round 1    +0.23     0         +0.11      -          -         735,768
09   rebalanced RTL, no ECO     sign-off       +0.302    0         +0.023     0          0 decks   746,134
10   port buffers, ECO stage    sign-off       +0.225    0         +0.061     0          0 decks   746,134
11   ECO with SRAM clock lead   sign-off       +0.198    0         +0.062     0          0 decks   746,134
12   flow timed as sign-off     ECO stage      +0.322    0         +0.093     0          -         746,134
13   clean build, release 1.0   sign-off       +0.322    0         +0.095     0          0 decks   746,134
14   routed stage balance       routing        -         -         -          0          -         746,134
15   trial build, pins, spares  sign-off       +0.351    0         +0.082     0          -         746,134
15   release 1.1 candidate      sign-off       +0.353    0         +0.084     0          0 decks   746,134
16   release 1.1                sign-off       +0.534    0         +0.086     0          0 decks   746,134
17   release 1.2, ECO 1         sign-off       +0.535    0         +0.086     0          0 decks   746,134
18   releases 1.1 and 1.2       sign-off       +0.534    0         +0.086     0          0 decks   746,134
19   power analysis, trials     clock tree     +1.53     0         +0.20      -          -         -
20   release 2.0, buf_8 tree    sign-off       +0.520    0         +0.068     0          0 decks   -
21   release 2.1, own tree      sign-off       +0.421    0         +0.029     0          1 decks   -
22   snapshot without reset     sign-off       +0.083    0         +0.045     0          0 decks   -
23   release 2.2                sign-off       +0.085    0         +0.024     0          0 decks   -
24   antenna diodes             ECO stage      -0.057    -0.057    +0.033     0          -         -
25   release 2.3                sign-off       +0.266    0         +0.033     0          0 decks   -
26   release 2.3, clean build   sign-off       +0.254    0         +0.070     0          0 decks   -
===  =========================  =============  ========  ========  =========  =========  ========  ===============

Hold before the clock tree is with ideal clocks and is repaired after it.
The overflow marked est is the placer's congestion estimate (share of tiles),
not a routing result. Cell area is the synthesized standard-cell area that
sized the die. From run 05 on, slack is sign-off's, on extracted parasitics
at the worst corner, and DRC is the router's count after detailed routing;
the DRC decks' count is in each run's record. Run 07 was judged by the
stage-balance script at placement only, and run 08 by the project's own
extraction at nominal RC, not by sign-off. From run 09 on the RTL is the
frozen one (commit fb874ef); runs 10 and 11 are the flow with the ECO
stage. Run 12 was judged by the project's own checks on its own extraction
with the corners' wire capacitance, not by sign-off, and run 14 by the
stage-balance script on the routed database only. The trial build of run
15 was judged by a sign-off run stopped before DRC, which failed one load
limit. Run 17 is release 1.2, a metal-only change on the rebuilt release 1.1 block,
whose figures it also gives. Run 18 builds and judges both releases in one
make signoff, with release 1.2's figures in its row. Run 19 times trial
clock trees on run 18's placed block with placement parasitics at the
typical corner (slack and hold at that corner), and its cell area column is
left empty, as are those of run 20, whose synthesis holds release 1.2's
counter rule, and of runs 21 to 23, whose RTL has the register-bank gates.
Run 21 failed sign-off's DRC and parasitics items on one net each (its
record, section 6), and run 22 its electrical item on one net that the
ECO stage made. Run 24 was judged by the ECO stage's own extraction (slow
and fast wire capacitance scaled as sign-off scales it) and by make
antenna-strict, not by sign-off, and was stopped before sign-off on its
setup figure. Run 25 is run 24's build with the ECO stage redone; its
recorded sign-off run failed one planted fault (late_sram_clock), which was
then mended. Run 26 builds and judges release 2.3 in one make signoff from
a fresh clone; its layout differs from run 25's from global routing on,
because the flow does not repeat from there (its record, section 1).
runs/signoff.csv holds run 26's figures for sve and run 18's for sve_eco1,
whose configuration has left the head.
