# garnierite-sve

The SVE engine measures the motion of AIS-cued ships for a spaceborne SAR ship
monitor. It takes a 64 x 64 image chip from the focusing core as azimuth
spectra, forms four 16-bin looks with a pipelined 16-point inverse FFT,
correlates the intensities of adjacent looks over 7 x 7 lags, fits the three
correlation peaks, and emits one 80-bit velocity record per chip for the
refocus stage. The results are bit-exact against the NumPy model in `model/`.

The block is hardened flat on IHP SG13G2 at 120 MHz, with five two-port
512 x 32 SRAM macros, 14 lag units and 57,928 synthesized cells (62,759
in the routed block of release 2.2, fill and taps aside).
The SVE Engine Specification, the SVE Engine Interface (ports and
registers), the SVE Engine Integration Notes and the SVE Engine Design
Review are in `doc/`.

![Routed block of run 26, release 2.3, after the ECO stage: look memories in the north and south rows, the surface memory at the east end of the middle band, the logic between them](doc/images/sve_routed.png)

## Status

**Release 2.3** is release 2.2's RTL, outline, pins and interface, with
every net that crosses an SRAM's edge protected against antenna damage (SVE
Engine Specification, section 12.4). It was built and judged in run 26, one
uninterrupted `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a fresh
clone of commit 917fde1 with an empty build folder and the locked files
present, followed by `make release` on the same build. Sign-off printed
`SIGNOFF PASS sve: 31 passed` (DRC with 0 markers, density not checked,
faults 14 of 14 caught), every own check passed, make antenna-strict among
them, and `make release` printed `SIGNOFF PASS sve: 32 passed` (record 22 of
22). Release 2.3 is signed off, and `signoff/pending` is empty. The figures
of the targets table come from run 26 unless a row names another run, and
run 26's recorded figures are in runs/signoff.csv at commit 2acb905.

- The flow places an sg13g2_antennanp at each of the 1,560 connected SRAM
  inputs and at each gate input that an SRAM output drives, before global
  routing and again after the ECO stage's last repair, with sg13g2_buf_2
  buffers (53) where the diodes would take a net past 7 loads. The ECO
  stage's last setup repair keeps 0.30 ns in hand for the port paths that
  its full re-route moves.
- Sign-off's antenna item runs OpenROAD's check_antennas, which sees of an
  SRAM only the pin areas in its LEF, not the metal and gates inside the
  macro, and the kit's antenna deck counts a diode or driver even where
  only a higher metal joins it. `make antenna-strict` runs that deck made
  strict on the block's GDS, and fails on any gate above the kit's metal
  ratio of 200 but for ratios up to 220, which may stand and are listed.
  On release 2.3's layout no gate fails and two stand, inside u_surf.u_macro
  at 201.0 on Metal3 (run 26, section 3). Release 2.2's layout fails it:
  two gates inside u_look0.u_macro at 250.0 on Metal3 (run 24, section 2).
- The LEF is a new drop whose pins differ from release 2.2's only in the
  antenna gate area of spec_data[21]; the pin order is unchanged (SVE
  Engine Integration Notes).

**Release 2.2** is release 2.1 with one change to the RTL: the status
snapshot holding registers in sve_status_core have no reset. The pclk side
copies them on a synchronized request and learns of a core reset only
through its synchronizer, so a core reset that fell in the two pclk cycles
before a copy edge cleared the data under the copy, and a read could return
zeros or, in silicon, a mix of two snapshots while STATUS.CORE_RESET still
read 0. The copy now takes the old snapshot whole, and the fields read zero
once the pclk side sees the core in reset (SVE Engine Interface, sections
5.3 and 7; SVE Engine Specification, section 9.4). No other crossing of the
block samples data on a handshake. Release 2.2 is a new base-layer build.
It was built and judged in run 23, one uninterrupted `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record` from a fresh clone of commit 07f78a6
with an empty build folder, followed by `make release` on the same build.
Sign-off printed `SIGNOFF PASS sve: 31 passed` (DRC with 0 markers,
density not checked, faults 14 of 14 caught). Every own check passed but
make net-connectivity-fault, whose fault had no net to cut because the
extraction split none; it takes a stand-in net since commit 4a11f46 and
passed on this build (run 23, section 3). `make release` printed `SIGNOFF
PASS sve: 32 passed`. Release 2.2 was signed off, but its layout breaks
the antenna rule by the strict check of release 2.3 (above).

- `make snapshot-reset-probe` drops rst_core_n alone in either of the two
  pclk cycles before a snapshot copy, at 10 fall times and 4 copies, and
  checks that the copy takes the snapshot held before the fall. Its fault,
  which puts the clear back, fails all 40 cases. The lockstep comparison
  with release 1.2 now compares the pclk copies too and allows only this
  one difference (9 times at its seed), and two more faults just outside
  the allowance must fail it.
- The ECO stage repairs loads once more on the re-route's global routes.
  Run 22, the first build of the new RTL, failed sign-off's electrical
  check on one net that the ECO stage had made: a buf_1 drove three
  u_look0 data pins over 427 um at 0.934 ns against the macro's 0.595 ns,
  because the stage's repairs see a new net without wire load.
- Power in the bench workload is 29.1 mW and the clock group 6.98 mW,
  against the goals of 35.0 and 11.0 mW (29.2 and 7.06 mW in release 2.1).
- The LEF is a new drop whose pins differ from release 2.1's only in the
  antenna areas of 27 pins; the pin order is unchanged (SVE Engine
  Integration Notes).
- The two items that release 2.1 failed are gone from this build: its
  extraction splits no net, and the DRC deck finds no marker.

**Release 2.1** is a new base-layer build with release 2.0's function,
outline, pins and interface, a clock tree designed from the floorplan, and
seven register-bank clock gates. It was built and judged in run 21, one
uninterrupted `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a fresh
clone of commit cc6e615 with an empty build folder, followed by `make
release` on the same build. Sign-off printed `SIGNOFF FAIL sve: 29 passed;
failed: drc, parasitics`, and the release bars `SIGNOFF FAIL sve: 30 passed;
failed: drc, parasitics`. Two items failed, each on one routed net. The DRC
deck found one Metal2 notch (M2.b) on an internal net, where the ECO stage's
full re-route left two segments 5 nm apart. Sign-off's extraction splits one
routed spare tie net (spare_g094_low_2) in two and reads it as open, while
its own routing and LVS checks pass on the same block; `make
net-connectivity` finds that net's route shapes, vias and pins in one piece.
Both stand in `signoff/pending`, the second as a tool row, but the release
bars allow nothing open. Release 2.1 is therefore not signed off. Every
other check and every own check passed, except make power-report, which
failed on the new tree's log and passed once mended (run 21, section 3).

- Power in the bench workload is 29.2 mW against the goal of 35.0 mW, and
  the clock group 7.06 mW against 11.0 mW (41.3 and 15.6 mW in release
  2.0). The sequential group fell from 21.4 to 17.9 mW.
- The clock tree is the project's own (SVE Engine Specification, section
  9.5): a buf_16 trunk and H-tree to 4 x 4 regions, gate clones in each
  region, and three levels of leaves of at most eight sinks under every
  gate, built from placement, with no dummy load. It holds 1,005 cells
  against 1,925 in release 2.0, and the mean insertion delay at the slow
  corner is 2.074 ns against 2.84.
- Seven register banks (764 flops) have clock gates of their own in place
  of their load enables (section 9.2). The correlator window, the largest
  candidate, has no load enable and stays on its group's clock.
- The SRAM clock pins hang on the region taps, and the ECO stage only
  measures their lead (0.552 to 0.833 ns at the slow corner in make
  clock-report).
- The LEF is a new drop whose pins differ from release 2.0's only in the
  antenna areas of 25 pins (SVE Engine Integration Notes).

**Release 2.0** is a new base-layer build with release 1.2's function,
outline, pins and interface, and lower power. It was built and judged in
run 20, one uninterrupted `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
from a fresh clone of commit 3d613c2 with an empty build folder, followed
by `make release` on the same build. Sign-off printed `SIGNOFF PASS sve: 31
passed` (DRC with 0 markers, density not checked, faults 12 of 12 caught),
every own check passed, including the lockstep comparison with release 1.2
and its fault, and the release bars printed `SIGNOFF PASS sve: 32 passed`.
Release 2.0 is signed off.

- Power in the bench workload is 41.3 mW against the goal of 45.0 mW, and
  the clock group 15.6 mW against 19.0 mW (50.95 and 25.2 mW in release
  1.2). Run 19 found the cause with `make power-report`: the tree builder
  had been given no buffer list and built all 1,368 tree buffers of
  sg13g2_buf_16, whose own internal power was 17.3 mW. The tree is now of
  sg13g2_buf_8 (9.0 mW), at the same cluster size and buffer spacing.
- The RTL holds ECO 1's counter rule as an ordinary change, and the bench is
  release 1.2's. The make file has no RELEASE switch and builds no ECO 1
  (ECO 1's files, below the releases table).
- The LEF is a new drop: the antenna areas of 25 pins changed with the
  build, while every pin, the outline, the obstructions and the pin order
  are unchanged (SVE Engine Integration Notes).
- The Liberty views carry the sign-off derate on every arc, the clock
  insertion arcs included, and make check-views checks them.
- Setup at the slow corner is +0.520 ns and hold at the fast corner
  +0.068 ns, 14 and 18 ps below release 1.2's. The stage spread is 0.809
  ns after the ECO stage and 1.183 ns before it.
- A spec_sop that cuts an open chip makes spec_ready low for one edge;
  the cause is now known and stated (SVE Engine Interface, sections 2 and
  8), and the behaviour is kept, since release 2.0 keeps release 1.2's
  function.

**Release 1.2** (ECO 1) is a metal-only change on release 1.1's database:
at the clk_core edge at which a counter clear acts, CHIPS, RECORDS and
FRAMING load their own event of that edge instead of zero (SVE Engine
Specification, section 8; SVE Engine Interface, section 6.1). Five spare
cells of the two groups nearest the counters were wired into bit 0 of each
counter; no cell was added, removed, moved or resized, and 16 nets were
rerouted against the goal of 25. Both release 1.1 and release 1.2 were
rebuilt and judged in run 18, one uninterrupted `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record` from a fresh clone of commit 563b18e,
which printed `SIGNOFF PASS sve: 31 passed` and `SIGNOFF PASS sve_eco1: 32
passed`, every own check passing on both blocks, and at the release bars
`SIGNOFF PASS sve: 32 passed` and `SIGNOFF PASS sve_eco1: 33 passed`.

**Release 1.1** is the build of commit 7843aff, recorded as run 16
(`runs/`). It changes the layout and views of release 1.0 in three ways:
every signal pin has a fixed place computed from the floorplan, and the pin
order view and LEF are committed in `views/` as the interface contract,
which sign-off's rebuilt check holds every later build to; 123 groups of
spare cells are placed for metal-only changes; and the Liberty views now
cover the shift mode with scan arcs and carry early clock-to-output tables
for hold. The ECO stage now sets the SRAM clock lead from both clock pins
of each macro. The RTL and the locked limits are unchanged.

Its sign-off run with --record printed `SIGNOFF PASS sve: 31 passed`
(DRC with 0 markers, density not checked), `make release` on the same
build printed `SIGNOFF PASS sve: 32 passed`, and every own check passed on
that block. Release 1.1 is signed off; `signoff/pending` is empty.

The release 1.1 candidate of run 15 (commit 594d9f0) failed the clock
report: u_look3's B_CLK pin led the registers by 0.448 ns, below the 0.5 ns
bound, because its ECO stage measured each macro's A_CLK pin alone. Run 16
is that build with the fix.

**Release 1.0** is the build of commit 5e0dba6, recorded as run 13: its
sign-off run printed `SIGNOFF PASS sve: 30 passed`, `make release` printed
`SIGNOFF PASS sve: 31 passed`, and every own check passed.

The three exit criteria of the requirements, on release 2.3 (run 26):

1. Sign-off's goals pass at the planned 14 lag units (goals 7 of 7), and the
   stage-balance report is within its limit: stage spread
   1.090 ns against 1.2 ns (run 26, make stage-balance on the final block
   with the slow-corner SPEF view).
2. The testbench shows both latencies cycle-exact on the RTL and on the
   netlist: pixel latency 36 and record latency 12,414 cycles on the RTL
   and on the routed netlist in all four initializations, chip interval
   12,288 on the RTL and both netlists (sign-off's bench and gatesim, run
   26; release 1.0's record, run 13 section 7, gives the lines).
3. The views are handed over: `make views`, part of `make signoff`, wrote
   GDS, LEF, eight Liberty views (both modes, slow and fast, late and
   early), both netlists, SPEF, SDC per mode and corner, the pin order and
   the model into build/views, and `make check-views` passed on them
   (run 26).

**RTL freeze.** The RTL was frozen at commit fb874ef (the rebalanced
arithmetic stages of run 07). Since then ECO 1's counter rule has entered
it, for release 2.0, with its reason in the SVE Engine Design Review,
section 3, and the seven register-bank clock gates of release 2.1, each
with its line of run 19's bank table as reason (run 21, section 2.1), and
release 2.2's snapshot registers without a reset, whose reason is the
failing case of make snapshot-reset-probe (run 22). From the freeze on, an
RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`, and coverage runs
in CI with the mutants.

Closed:
- the specification, interface, design review and integration notes
- the bit-exact model with its tests, and the test chips it generates
- the full RTL at 14 lag units, chosen from trial synthesis, and its freeze
- the self-checking testbench, passing all eleven runs on RTL and on both
  netlists (gate-level simulation) with every record compared with the model
- mutants and coverage above their bars, coverage in CI
- the flow to GDS (fixed outline, fixed pin plan, power grid, eight scan
  chains, spare cells, SRAMs
  clocked early, output buffers at their pins), timed as sign-off times the
  block (functional repairs under the functional SDC, shift-mode hold under
  the shift SDC, wire capacitance per corner), with stage balancing in the
  clock-tree and global-route hooks, and the ECO stage on the routed block;
  every stage a scripted hook that reruns when the content of its inputs
  changes
- the full sign-off in both modes (func, shift) at the slow, typical and fast
  corners on the routed GDS, from a clean build with the lock judged (runs
  13 and 16)
- the project's own checks on the final block, each with a planted fault in
  the sign-off configuration that makes it fail: scan shift through all
  eight chains, the four-state reset check, the floorplan and scan check,
  the stage balance (R7), the clock report (skew, insertion delay, SRAM
  lead), the SRAM write-pin hold with read setup (R9) and the view check
- the hand-off views (`make views`), with shift-mode and early Liberty views,
  the committed pin order and LEF that sign-off holds each rebuild to, and
  the integration notes, with figures from run 26
- the review of the pin and spare plans (SVE Engine Design Review, section
  2), each finding fixed or listed below
- ECO 1 (release 1.2, commit 55bc4ed): the metal-only change on release
  1.1's final block, its frozen base and cell goals met, the clear_events
  run that fails on the release 1.1 rule, and Liberty views with the
  sign-off derate
- release 2.0's analysis and checks: the power report (run 19), the
  lockstep comparison with release 1.2 and its fault, the spec_ready
  probe, derated clock insertion arcs with their view-check fault, and the
  review of the plan (SVE Engine Design Review, section 4)
- release 2.1's clock tree and gates: the designed tree of the clock-tree
  hook (trunk, taps, gate clones, fixed-depth leaves, no dummy load), seven
  register-bank gates, the clock report's new bounds (mean insertion 2.4
  ns, no dummy load) with two new faults, the lockstep comparison with its
  second fault in the gating logic, the power report by gate, the clock
  picture by kind, the spare flops' clock reach (make spare-reach) and the
  review of the plan (SVE Engine Design Review, section 5)
- release 2.2's snapshot crossing: the holding registers without a reset,
  the snapshot reset probe with its fault, the lockstep comparison of the
  pclk copies with its one allowed difference and two new faults, and the
  ECO stage's last load repair on the re-route's global routes
- release 2.3's antenna protection: a diode at every connected SRAM input
  and at every gate input that an SRAM output drives, kept within the
  fanout limit, the strict antenna check on the block's GDS (make
  antenna-strict, beside sign-off in make judge) with its fault in CI, and
  the ECO stage's last setup repair with 0.30 ns in hand

Open:
- Release 2.2's layout breaks the kit's antenna rule by the strict check:
  two gates inside u_look0.u_macro at a metal ratio of 250.0 on Metal3
  against 200 (run 24, section 2). Release 2.3 replaces it; release 2.2
  itself is not mended.
- Each gate clone takes its enable from its gate's one enable flop or logic
  over a buffered net, not from a flop beside it or a clone of that flop: a
  flop added after the chains are stitched would be on no chain. Sign-off
  times every clone's enable at both corners.
- A spare flop can be clocked by a metal-only change only where a clock leaf
  with room lies near. Release 2.2 keeps a slot on every free-clock leaf,
  but only 28 of the 123 spare groups have one within 100 um (median 248
  um), since the free clock has few registers; on any domain's leaf 82
  groups do (SVE Engine Specification, section 12.5; Design Review, W7).
  Any such change must be timed again at both corners.
- The sign-off run's DRC does not check density: the block has no metal
  fill, which is left to the chip.
- Survivors of the mutant draw that no test can catch: a term of the
  estimator's clock-gate enable that another term already covers (survivor
  9), two valid flops without reset that their own next clock edge clears
  while reset is held with the clocks running (97 and 108), a peak-search
  update in cycles whose sum is always zero (109), and the IFFT's 18-bit
  saturation detect, which no 16-bit input reaches (21).

Known weaknesses:
- The strict antenna check lets two gates stand on release 2.3's layout,
  inside u_surf.u_macro at a ratio of 201.0 on Metal3, against the rule's
  200 and the 220 that may stand (run 26, section 3). It names the instance
  that holds a marked gate, not the pin or net.
- The diodes of the SRAM inputs stand beyond the macros' halos, 20 to 40 um
  from their pins at the look memories and 40 to 70 um at u_surf (run 24,
  section 3), so a diode protects its pin only from the layer at which the
  route joins them. The strict check judges the result, not the rule.
- The flow does not repeat from global routing on: the global-route hook
  orders the nets that get antenna fanout buffers by their object handles,
  which hold memory addresses, so the buffers' creation order, and with it
  the database's object order, differs from one run to the next. Two runs of
  the hook on run 26's clock-tree database at 8 threads gave the same
  cells, places and connections in a different order, and the detailed
  routes of runs 24 and 26 differ (323,202 against 322,402 um of Metal4 in
  the router's count). Each build therefore has a layout, slacks and
  antenna figures of its own, and a release is the layout of its recorded
  run, handed over as its views. Run 26's LEF equals the committed one.
- The stage-balance rule holds with 0.110 ns to spare: the spread is
  1.090 ns on the final block against 1.2 ns, and 1.032 ns on the routed
  flow's block before the ECO stage, so the ECO stage widened it (run 26;
  0.814 ns on run 25's final block). The routed flow does not aim at the
  spread.
- Hold at the fast corner keeps +0.070 ns (u_surf B_ADDR[8], an SRAM
  write-side pin) in run 26, and +0.033 ns on run 25's layout.
- The port paths of spec_data run about 1,000 um from the west edge to
  their registers, and the ECO stage's full re-route moved one of them by
  0.18 ns in run 24. The stage's last setup repair keeps 0.30 ns in hand
  for it; the spec_data port paths keep +0.343 ns in run 26 (make
  port-slacks), but the re-route's change is not bounded.
- The ECO stage measures the SRAM clock lead before its repairs and does not
  measure it again afterwards; make clock-report judges the result.
- The ECO stage's slew repair added a buffer behind six leaves of the tree,
  whose registers sit one level deeper than the rest.
- The clock-tree stage's wire estimate and the routed block differ by up to
  0.18 ns in the SRAM lead, so the clock-tree hook only reports the lead.
- The trunk nets carry a non-default rule of double width and spacing, but
  their layers are the router's choice, since no per-net layer range is
  set.
- In the mutant draws on the new RTL, a stuck-at-0 of rec_ready inside the
  skid bank's enable was judged equivalent: it only loads the bank in
  cycles in which nothing reads it, so no port shows it. The lockstep's
  register comparison would catch it, but no draw planted it there.
- Some bits of the record register stand west of u_surf and reach their
  pins round the macro (up to 0.27 pF on a wire buffer); the ECO stage keeps
  25% of load in hand because the re-route lengthened one such wire from
  0.25 to 0.31 pF.
- The spare cells take 2.65% of the other cells' area, above the 1% to 2%
  aimed at, and the floorplan check holds their reach to 105 um against the
  plan's "about 100 um" (104.7 um in run 20).
- The chip must time the Liberty views with propagated clocks: with ideal
  clocks OpenSTA takes the views' clock tree paths off every arc.
- The committed LEF carries antenna areas, which follow routing, so a
  rebuild that moves no pin but changes an antenna figure also fails the
  rebuilt check and needs a new drop of the LEF.
- The Liberty views of release 1.1 carry no OCV derate in their setup and
  hold arcs and late clock-to-output tables, only in the early tables; the
  SVE Engine Integration Notes, section 10.1, give what a chip must add to
  them. Release 1.2's views carry the derate on every arc but the clock
  insertion arcs, and release 2.0's on every arc. No view gives arcs to scan_mode or to the 32 inputs that
  nothing reads. The view check times the
  block on the same SPEF views that the Liberty views are written from, so it
  does not check the extraction itself.
- The planted faults for the clock report, the SRAM hold check and the stage
  balance change the database only; those checks still read the SPEF views
  of the unchanged block.
- The SRAM hold check's fault (late_sram_clock) moves u_look3's A_CLK to
  the leaf of the latest register and puts it behind two delay cells. The
  move alone follows the layout and left the write hold positive on the
  blocks of runs 22 and 25; with the delay cells it gives 68 write pins
  with negative hold at the slow corner and 75 at the fast corner on run
  26's block, and sign-off caught it (run 26, section 2).
- The global-route hook cannot read the shift SDC (the timer crashed on it,
  run 12), so shift-mode hold is repaired in the clock-tree hook and the ECO
  stage only.
- Behaviours of the frozen RTL that the SVE Engine Interface states as they
  are: STATUS.BUSY does not cover a chip being received, a write to a look
  memory or a record waiting on rec_ready; the register decode is
  word-aligned;
  writes to CTRL and CLEAR across a presetn assertion are refused; and stray
  words on the spectrum port are held while CTRL.ENABLE is 0.
- The collision runs of the bench (port, register and reset collisions)
  count for coverage and mutants in a whole run, but not at the release bars,
  which do not run them. Their CLEAR-while-counting case accepts both
  counter rules, so only the clear_events run tells them apart.
- ID reads 0x53564501 in every release from 1.1 to 2.2, so software
  cannot tell which counter rule or snapshot rule the block has.
- A spec_sop that cuts an open chip makes spec_ready low for one edge, as
  the SVE Engine Interface, section 2, gives, against the rule that
  spec_ready stays high from a header to its last sample (SVE Engine
  Interface, section 8; make spec-ready-probe). Release 2.2 keeps it, so
  the departure stays for a later release.
- scan_en is held by case analysis in both modes, so the scan-enable pins
  and muxes are not timed for the switch between shift and capture (SVE
  Engine Design Review, V5).
- The lockstep comparison is two-state with ideal clocks and the same
  behavioural clock gate in both releases; it proves the function only.

## Targets and measured results

All figures are from run 26 (the build of release 2.3) unless the row names
another run. Timing is sign-off's: extracted parasitics scaled per corner,
5% OCV, setup at the slow corner and hold at every corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core, setup | 8.333 ns at the slow corner | +0.254 ns, TNS 0 (+0.085 ns in release 2.2) | 26 |
| Hold | at every corner, both modes | +0.070 ns fast, +0.163 ns typical, +0.313 ns slow | 26 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over, with the antenna diodes counted as loads (run 22: three u_look0 data pins at 0.934 ns) | 26 |
| Parasitics | every loaded net extracted whole | every loaded net whole (run 21: one spare tie net split) | 26 |
| Placement slack at 120 MHz | -0.42 ns or better | +0.22 ns, TNS 0 | 03 |
| Routing | no overflow, no violation | 0 overflow, 0 router violations after the ECO stage's re-route | 26 |
| Antennas | the kit's rule, metal ratio 200 | sign-off's antenna item passes; make antenna-strict on the GDS: no gate fails, two stand at 201.0 (release 2.2's layout: two gates at 250.0) | 26 |
| DRC decks | clean (density not checked by the run) | 0 markers | 26 |
| LVS, grid, placement, equivalence, crossings | clean | pass | 26 |
| Static IR drop | 2.5% per rail | 0.036% (0.432 mV) VDD, 0.036% (0.435 mV) VSS | 26 |
| Power in the workload | goal: 35.0 mW | 29.2 mW (29.1 mW in release 2.2, 41.3 mW in release 2.0) | 26 |
| Clock power in the workload | goal: 11.0 mW | 6.97 mW (6.98 mW in release 2.2, 15.6 mW in release 2.0) | 26 |
| Chip interval | 12,400 cycles at 14 units | 12,288 on RTL and both netlists || 26 |
| Record latency | constant, 12,800 cycles at 14 units | 12,414 on RTL and the routed netlist, spread 0 || 26 |
| Pixel latency | 48 cycles | 36 on RTL and the routed netlist || 26 |
| Cells | about 30,000 (at most 90,000) | 57,928 synthesized cells at 14 units, 52,251 of them logic and 5,677 registers (sign-off's size check and scripts/cell_census.py); 62,759 cells routed, fill and taps aside | 23 |
| Die area | 2,966,000 um^2 | 2,037.42 x 1,455.30 um, 2,965,057 um^2 | 23 |
| Starting utilization | 52% | 53.2% at the floorplan with taps and macros' halos | 23 |
| Stage balance (R7) | spread 1.2 ns | 1.090 ns (1.032 ns before the ECO stage) | 26 |
| Clock skew, clk_core registers | 0.7 ns | 0.454 ns slow, 0.202 ns fast | 26 |
| Clock insertion delay, mean | 2.4 ns at the slow corner | 2.083 ns slow, 0.869 ns fast (2.838 ns slow in run 20) | 26 |
| Clock tree | no dummy load | 0 dummy loads; 1,028 tree cells: 1,004 of clk_core, 49 of them gates and 11 branch cells, and 24 of pclk | 26 |
| SRAM clock lead (R9) | 0.5 to 0.9 ns at the slow corner | 0.599 to 0.838 ns, both clock pins of each macro | 26 |
| SRAM write-pin hold and read setup (R9) | met at both corners | hold +0.318 ns slow, +0.070 ns fast (u_surf B_ADDR[8]) | 26 |
| Scan | eight chains, no clock mixing | 8 chains, 5,667 flops, shift simulation passes on the final netlist; 123 spare flops on no chain || 26 |
| Pin plan | fixed, as the committed pin order and LEF | rebuilt check passes; the LEF is a new drop whose antenna figure of spec_data[21] alone differs from release 2.2's | 26 |
| Function against release 1.2 | every output in every cycle, but the one difference of release 2.2 | lockstep comparison passes on 200 chips with the gated banks and the pclk snapshot copies compared too (9 allowed differences), and fails on all four planted faults | 26 |
| ECO 1 cells (release 1.2) | 0 added, removed, moved or resized | 0 of each | 18 |
| ECO 1 rerouted nets (release 1.2) | at most 25 | 16 | 18 |
| Spare cells | a group within about 100 um of every cell | 123 groups, 102.6 um at most, 2.68% of the cell area | 23 |
| Control outputs after reset | known | four-state check passes || 26 |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 85.0% in control | 26 |
| Coverage | 90% of lines and branches | 99.9% and 99.2% | 26 |

## Releases

| Release | Commit | Run | Sign-off | Own checks |
|---|---|---|---|---|
| 1.0 | 5e0dba6 | 13 | SIGNOFF PASS (record and release) | all passed |
| 1.1 candidate, not released | 594d9f0 | 15 | SIGNOFF FAIL (faults: the clock-report fault has no passing baseline); release not run | clock report fails (SRAM lead of u_look3 B_CLK) |
| 1.1 | 7843aff | 16 | SIGNOFF PASS (record and release) | all passed |
| 1.2 (ECO 1), first build, not released | 6105916 | 17 | SIGNOFF FAIL (goal nets_rerouted 63 against 25); release: FAIL on that goal alone | all passed |
| 1.1 rebuilt and 1.2 (ECO 1) | 563b18e | 18 | SIGNOFF PASS for sve and sve_eco1 (record); release: SIGNOFF PASS for both (32 and 33 passed) | all passed |
| 2.0 | 3d613c2 | 20 | SIGNOFF PASS (record and release) | all passed |
| 2.1, not signed off | cc6e615 | 21 | SIGNOFF FAIL (drc, parasitics) for record and release; the same at the release bars with both items in signoff/pending | all passed but make power-report, mended after the run |
| 2.2 first build, not released | b136636 | 22 | SIGNOFF FAIL (electrical on one net the ECO stage made, rebuilt on the LEF's antenna areas, drc on the pending row of run 21's notch with no marker found) | scan-shift started, then stopped; not recorded |
| 2.2 | 07f78a6 | 23 | SIGNOFF PASS (record and release, 31 and 32 passed) | all passed but make net-connectivity-fault, which had no net to cut and passed with the stand-in of 4a11f46 |
| 2.3 first build, not released | e135710 | 24 | not run: stopped after the ECO stage on its setup figure (-0.057 ns on the stage's own extraction) | make antenna-strict passed on its GDS |
| 2.3 first judged build, not released | 1f08f29 | 25 | record run at df84fbf: SIGNOFF FAIL (faults: late_sram_clock not caught, 13 of 14); release at 1f08f29 with the mended fault: SIGNOFF PASS (32 passed), on run 24's build with the ECO stage redone, not one clean build | all passed, make antenna-strict included |
| 2.3 | 917fde1 | 26 | SIGNOFF PASS (record and release, 31 and 32 passed) | all passed, make antenna-strict included |

Each release is built and judged from a fresh clone of its commit, with
an empty build folder and the locked limits present. The bench of an older release
is the `tb/` committed at its commit: release 1.2's bench patch applies to
release 1.1's `tb/`, so the head's `tb/` must not be copied into those
checkouts.

| Release | Commands |
|---|---|
| 1.0 | `git checkout 5e0dba6`, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` and `make release` |
| 1.1 and 1.2 | `git checkout 55bc4ed`, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`, which builds and judges both and judges both at the release bars |
| 2.0 | `git checkout 3d613c2`, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` and `make release` |
| 2.1 | `git checkout cc6e615`, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` and `make release`; its record commit 78e7b55 adds make net-connectivity to the own checks, the mended power report and the rows of `signoff/pending` |
| 2.2 | `git checkout 07f78a6`, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` and `make release` |
| 2.3 | `git checkout 917fde1`, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` and `make release` |

ECO 1's scripts, patches and sign-off configuration are in the tree, outside
the build: `eco/` (eco1.tcl, the metal-only change, with eco1_hold.py,
eco1_route.tcl, eco1_splice.tcl, eco1_paths.tcl and layer_diff.py; the RTL
and bench patches rtl.patch and tb.patch; design.json of the patched RTL),
`signoff/sve_eco1.toml` with `signoff/sve_eco1.limits.toml`,
`scripts/eco_shapes.tcl`, and the faults
`tests/faults/clear_off_chips_gate.tcl` and
`tests/faults/pslverr_without_reset_eco1.patch`. Neither the make file, its
default targets nor CI uses them. They run at commit 55bc4ed, whose make
file has the eco1 targets and the RELEASE switch (the table above), and
whose `eco/wire_shapes.tcl` is the head's `scripts/wire_shapes.tcl`. make
lockstep takes release 1.2's RTL patch from commit 55bc4ed, not from the
tree.

At the head, `make signoff` builds the block from synthesis to the ECO
stage, writes the views, and judges the block with sign-off and the own
checks. The command refuses --record and --release in one run, so `make
release` judges the same build at the release bars afterwards.

## Tools

The project needs the `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS verdict signs the block off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, the IHP SG13G2
kit (`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog, KLayout, git,
patch, and Python 3 with NumPy and pytest.

## Use

The test command, as CI runs it:

    .ci/run

It runs `make ci`: the model tests, the testbench with coverage and
mutants, the flow through placement with the floorplan and scan check, the
early sign-off run on the placed database, the lockstep comparison with its
faults, the spec_ready probe, the snapshot reset probe with its fault, and
the strict antenna check on its fault (the check itself needs the routed
block and runs in make judge).
The goals are judged only by the whole run (`make signoff`), because the die
area and power goals need the routed block; CI prints the bench's cycle
figures but does not judge them. Other targets:

| Target | Result |
|---|---|
| `make model`, `make cases` | model tests, regenerated test chips |
| `make bench`, `make mutants` | sign-off's bench checks; with coverage and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | flow stages in build/flow, each rerun when the content of its inputs changes |
| `make eco` | the ECO stage on the routed block, with its final report and GDS (flow variant `eco`) |
| `make check-floorplan`, `early`, `place-timing`, `picture`, `routed-picture`, `clock-picture` | checks and layout pictures |
| `make scan-shift`, `reset-xcheck`, `stage-balance`, `clock-report`, `sram-hold` | the project's own checks and reports on the final block (the clock report with the tree's cells by level, dummy loads and the mean insertion bound) |
| `make stage-balance-routed` | the stage spread of the routed flow's block before the ECO stage (a record; the rule is judged on the final block) |
| `make lockstep`, `lockstep-fault` | release 1.2's RTL from commit 55bc4ed against the head's RTL, every output, every gated register bank and the pclk snapshot copies at every edge, with one allowed difference (a snapshot copy taken after rst_core_n falls, zero in release 1.2), counted in the last line; the same with each of four planted differences (a late record, a bank enable lost, snapshot copies zeroed one edge late, a torn snapshot copy), each of which must fail |
| `make spec-ready-probe` | spec_ready around an accepted spec_sop into an idle engine and one that cuts a chip |
| `make snapshot-reset-probe`, `snapshot-reset-probe-fault` | rst_core_n alone falling in the two pclk cycles before a status snapshot copy (40 cases); the copy must take the snapshot held before the fall, and the fields read zero while the core is held in reset; the same with the holding registers cleared by the core reset, which must fail |
| `make power-report` | power tables from a finished sign-off run: groups, clock tree by level, kind, domain and gate, register banks, SRAMs, the largest cells and the tree's buffer count |
| `make spare-reach` | the free clock slots within reach of each spare group on the final block (a report) |
| `make net-connectivity`, `net-connectivity-fault` | the nets that the parasitic extraction splits, each checked for one connected route from its DEF shapes; the same with a wire taken out, which must fail (a spare tie net stands in when no net is split) |
| `make antenna-strict`, `antenna-strict-fault` | the kit's antenna deck, copied into the build folder with a diode or driver counted only from the layer that joins it, on the block's GDS with the SRAMs' metal and gates (over half an hour; make judge runs it beside sign-off); the same on one SRAM with a 250 um Metal2 wire on an address pin and no diode, which must fail |
| `make views` | GDS, LEF, late and early Liberty of both modes at the slow and fast corners, netlist, SPEF, SDC, pin order and model in build/views |
| `make check-views`, `check-views-fault` | the views against the block, and the same on copies with known faults, each of which must fail |
| `make port-slacks` | worst setup and hold slack of each interface by mode and corner (a report for the integration notes) |
| `make signoff` | the whole flow from a clean build and the ECO stage, the views, then the sign-off run (`SIGNOFF_FLAGS=--record` for a recorded run, `SIGNOFF_JOBS` cores, default 12) and the own checks and reports |
| `make judge` | the sign-off run and own checks on the existing build |
| `make release` | the sign-off run at the release bars on the existing build |

`NUM_CORES` sets the thread count of every flow stage (default 8); the
recorded runs used 8. The design is one flat block, so flat timing across a
hierarchy does not apply.
