# garnierite-sve

The SVE engine measures the motion of AIS-cued ships for a spaceborne SAR ship
monitor. It takes a 64 x 64 image chip from the focusing core as azimuth
spectra, forms four 16-bin looks with a pipelined 16-point inverse FFT,
correlates the intensities of adjacent looks over 7 x 7 lags, fits the three
correlation peaks, and emits one 80-bit velocity record per chip for the
refocus stage. The results are bit-exact against the NumPy model in `model/`.

The block is hardened flat on IHP SG13G2 at 120 MHz, with five two-port
512 x 32 SRAM macros, 14 lag units and 49,434 synthesized logic cells
(64,751 cells in the routed block of release 2.0).
The SVE Engine Specification, the SVE Engine Interface (ports and
registers), the SVE Engine Integration Notes and the SVE Engine Design
Review are in `doc/`.

![Routed block of run 20, release 2.0, after the ECO stage: look memories in the north and south rows, the surface memory at the east end of the middle band, the logic between them](doc/images/sve_routed.png)

## Status

**Release 2.0** is a new base-layer build with release 1.2's function,
outline, pins and interface, and lower power. It was built and judged in
run 20, one uninterrupted `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
from a fresh clone of commit 3d613c2 with an empty build folder, followed
by `make release` on the same build. Sign-off printed `SIGNOFF PASS sve: 31
passed` (DRC with 0 markers, density not checked, faults 12 of 12 caught),
every own check passed, including the lockstep comparison with release 1.2
and its fault, and the release bars printed `SIGNOFF PASS sve: 32 passed`.
Release 2.0 is signed off, and the figures of the targets table come from
run 20 unless a row names another run.

- Power in the bench workload is 41.3 mW against the goal of 45.0 mW, and
  the clock group 15.6 mW against 19.0 mW (50.95 and 25.2 mW in release
  1.2). Run 19 found the cause with `make power-report`: the tree builder
  had been given no buffer list and built all 1,368 tree buffers of
  sg13g2_buf_16, whose own internal power was 17.3 mW. The tree is now of
  sg13g2_buf_8 (9.0 mW), at the same cluster size and buffer spacing.
- The RTL holds ECO 1's counter rule as an ordinary change, and the bench is
  release 1.2's. `eco/`, `sve_eco1.toml` and the RELEASE switch have left
  the head; commit 55bc4ed keeps them.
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

The three exit criteria of the requirements hold on release 2.0 (run 20):

1. Sign-off passes at the planned 14 lag units (goals 7 of 7, DRC clean),
   and the stage-balance report is within its limit: stage spread 0.809 ns
   against 1.2 ns (run 20, make stage-balance on the final block with the
   slow-corner SPEF view).
2. The testbench shows both latencies cycle-exact on the RTL and on the
   netlist: pixel latency 36 and record latency 12,414 cycles on the RTL
   and on the routed netlist in all four initializations, chip interval
   12,288 on the RTL and both netlists (sign-off's bench and gatesim, run
   20; release 1.0's record, run 13 section 7, gives the lines).
3. The views are handed over: `make views`, part of `make signoff`, wrote
   GDS, LEF, eight Liberty views (both modes, slow and fast, late and
   early), both netlists, SPEF, SDC per mode and corner, the pin order and
   the model into build/views, and `make check-views` passed on them
   (run 20).

**RTL freeze.** The RTL was frozen at commit fb874ef (the rebalanced
arithmetic stages of run 07). Since then only ECO 1's counter rule has
entered it, for release 2.0, with its reason in the SVE Engine Design
Review, section 3. From the freeze on, an RTL change needs a reason from a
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
  the integration notes, with figures from run 20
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

Open:
- The routed flow alone is not held to the stage-balance rule: 1.605 ns
  after detailed routing in run 13, 1.000 ns in runs 15 and 16 and 1.183 ns
  in run 20, against 1.2 ns. The final block meets it through the ECO
  stage's balancing repair (0.809 ns in run 20). Three attempts in the flow (run 14) left 1.605, 1.773
  and 1.466 ns; the cause, registers of the west stages placed far from
  their logic, was not removed, so a later build can miss it again before
  the ECO stage.
- A spare flop can be clocked by a metal-only change only where a clock leaf
  with room lies near: in release 1.0 half the leaf nets drove eight loads,
  and the nearest leaf with room lay 151 to 298 um from a group in the gated
  trees and about 960 um for pclk (SVE Engine Design Review, T2). Any such
  change must be timed again at both corners. The specification's leaf
  counts are release 1.0's and were not measured again on release 2.0's
  buf_8 tree.
- The sign-off run's DRC does not check density: the block has no metal
  fill, which is left to the chip.
- Survivors of the mutant draw that no test can catch: a term of the
  estimator's clock-gate enable that another term already covers (survivor
  10), two valid flops without reset that their own next clock edge clears
  while reset is held with the clocks running (95 and 106), a peak-search
  update in cycles whose sum is always zero (107), and the IFFT's 18-bit
  saturation detect, which no 16-bit input reaches (21).

Known weaknesses:
- The SRAM read paths are the tightest margin of the block: +0.520 ns of
  setup at the slow corner (run 20), bought by the clock lead of the look
  memories.
- Hold at the fast corner keeps +0.068 ns, and write-pin hold on the look
  memories 0.128 ns (run 20).
- The ECO stage sets the SRAM clock lead from each bypassed delay buffer's
  delay read before its repairs, and does not measure the lead again
  afterwards; make clock-report judges the result (0.629 to 0.726 ns at
  the slow corner in run 20).
- The clock tree still holds 1,381 buffers and 541 dummy loads (0.88 mW)
  against the 821 buffers of a fanout-8 tree; a wider buffer spacing broke
  pclk's fanout limit (run 19). No register bank has a gate of its own;
  run 19 lists the candidates.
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
- ID reads 0x53564501 in releases 1.1, 1.2 and 2.0, so software cannot
  tell which counter rule the block has.
- A spec_sop that cuts an open chip makes spec_ready low at the second
  clk_core edge after it is accepted, against the rule that spec_ready
  stays high from a header to its last sample (SVE Engine Interface,
  sections 2 and 8; make spec-ready-probe). Release 2.0 keeps release
  1.2's function, so the departure stays for a later release.
- scan_en is held by case analysis in both modes, so the scan-enable pins
  and muxes are not timed for the switch between shift and capture (SVE
  Engine Design Review, V5).
- The lockstep comparison is two-state with ideal clocks and the same
  behavioural clock gate in both releases; it proves the function only.

## Targets and measured results

All figures are from run 20 (the build of release 2.0, commit 3d613c2)
unless the row names another run. Timing is sign-off's: extracted parasitics scaled per corner,
5% OCV, setup at the slow corner and hold at every corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core, setup | 8.333 ns at the slow corner | +0.520 ns, TNS 0 (shift mode +4.18 ns) | 20 |
| Hold | at every corner, both modes | +0.068 ns fast, +0.149 ns typical, +0.213 ns slow | 20 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | 20 |
| Placement slack at 120 MHz | -0.42 ns or better | +0.22 ns, TNS 0 | 03 |
| Routing | no overflow, no violation | 0 overflow, 0 router violations after the ECO stage's re-route | 20 |
| DRC decks | clean (density not checked by the run) | 0 markers | 20 |
| LVS, grid, placement, equivalence, crossings | clean | pass | 20 |
| Static IR drop | 2.5% per rail | 0.048% (0.580 mV) VDD, 0.056% (0.675 mV) VSS | 20 |
| Power in the workload | goal of release 2.0: 45.0 mW | 41.3 mW (50.95 mW in release 1.2, run 18) | 20 |
| Clock power in the workload | goal of release 2.0: 19.0 mW | 15.6 mW (25.2 mW in release 1.2, run 18) | 20 |
| Chip interval | 12,400 cycles at 14 units | 12,288 on RTL and both netlists | 20 |
| Record latency | constant, 12,800 cycles at 14 units | 12,414 on RTL and the routed netlist, spread 0 | 20 |
| Pixel latency | 48 cycles | 36 on RTL and the routed netlist | 20 |
| Cells | about 30,000 (at most 90,000) | 49,434 synthesized logic cells and 5,661 registers at 14 units; 64,751 cells routed | 20 |
| Die area | 2,966,000 um^2 | 2,037.42 x 1,455.30 um, 2,965,057 um^2 | 20 |
| Starting utilization | 52% | 53.6% at the floorplan with taps and macros' halos | 20 |
| Stage balance (R7) | spread 1.2 ns | 0.809 ns (1.183 ns before the ECO stage) | 20 |
| Clock skew, clk_core registers | 0.7 ns | 0.449 ns slow, 0.209 ns fast; insertion delay 2.84 ns slow, 1.18 ns fast | 20 |
| SRAM clock lead (R9) | 0.5 to 0.9 ns at the slow corner | 0.654 to 0.726 ns on the look memories, 0.629 ns on u_surf, both clock pins of each | 20 |
| SRAM write-pin hold and read setup (R9) | met at both corners | hold +0.311 ns slow, +0.128 ns fast; read setup +0.545 ns slow | 20 |
| Scan | eight chains, no clock mixing | 8 chains, 5,661 flops, shift simulation passes on the final netlist; 123 spare flops on no chain | 20 |
| Pin plan | fixed, as the committed pin order and LEF | rebuilt check passes; the LEF is a new drop whose antenna areas alone differ | 20 |
| Function against release 1.2 | every output in every cycle | lockstep comparison passes on 200 chips, fails on a planted one-cycle difference | 20 |
| ECO 1 cells (release 1.2) | 0 added, removed, moved or resized | 0 of each | 18 |
| ECO 1 rerouted nets (release 1.2) | at most 25 | 16 | 18 |
| Spare cells | a group within about 100 um of every cell | 123 groups, 104.7 um at most, 2.65% of the cell area | 20 |
| Control outputs after reset | known | four-state check passes | 20 |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 85.0% in control | 20 |
| Coverage | 90% of lines and branches | 99.9% and 99.2% | 20 |

## Releases

| Release | Commit | Run | Sign-off | Own checks |
|---|---|---|---|---|
| 1.0 | 5e0dba6 | 13 | SIGNOFF PASS (record and release) | all passed |
| 1.1 candidate, not released | 594d9f0 | 15 | SIGNOFF FAIL (faults: the clock-report fault has no passing baseline); release not run | clock report fails (SRAM lead of u_look3 B_CLK) |
| 1.1 | 7843aff | 16 | SIGNOFF PASS (record and release) | all passed |
| 1.2 (ECO 1), first build, not released | 6105916 | 17 | SIGNOFF FAIL (goal nets_rerouted 63 against 25); release: FAIL on that goal alone | all passed |
| 1.1 rebuilt and 1.2 (ECO 1) | 563b18e | 18 | SIGNOFF PASS for sve and sve_eco1 (record); release: SIGNOFF PASS for both (32 and 33 passed) | all passed |
| 2.0 | 3d613c2 | 20 | SIGNOFF PASS (record and release) | all passed |

Each release is rebuilt from a fresh clone of its commit, with an empty
build folder and the locked limits present. The bench of an older release
is the `tb/` committed at its commit: release 1.2's bench patch applies to
release 1.1's `tb/`, so the head's `tb/` must not be copied into those
checkouts.

| Release | Commands |
|---|---|
| 1.0 | `git checkout 5e0dba6`, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` and `make release` |
| 1.1 and 1.2 | `git checkout 55bc4ed`, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`, which builds and judges both and judges both at the release bars |
| 2.0 | the head: `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`, then `make release` |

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
fault, and the spec_ready probe. The goals are judged only by the whole run
(`make signoff`), because the die area and power goals need the routed
block; CI prints the bench's cycle figures but does not judge them. Other
targets:

| Target | Result |
|---|---|
| `make model`, `make cases` | model tests, regenerated test chips |
| `make bench`, `make mutants` | sign-off's bench checks; with coverage and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | flow stages in build/flow, each rerun when the content of its inputs changes |
| `make eco` | the ECO stage on the routed block, with its final report and GDS (flow variant `eco`) |
| `make check-floorplan`, `early`, `place-timing`, `picture`, `routed-picture`, `clock-picture` | checks and layout pictures |
| `make scan-shift`, `reset-xcheck`, `stage-balance`, `clock-report`, `sram-hold` | the project's own checks and reports on the final block |
| `make stage-balance-routed` | the stage spread of the routed flow's block before the ECO stage (a record; the rule is judged on the final block) |
| `make lockstep`, `lockstep-fault` | release 1.2's RTL from commit 55bc4ed against the head's RTL, every output at every edge; the same with a planted one-cycle difference, which must fail |
| `make spec-ready-probe` | spec_ready around an accepted spec_sop into an idle engine and one that cuts a chip |
| `make power-report` | power tables from a finished sign-off run: groups, clock tree by level and domain, register banks, SRAMs, the largest cells and the tree's buffer count |
| `make views` | GDS, LEF, late and early Liberty of both modes at the slow and fast corners, netlist, SPEF, SDC, pin order and model in build/views |
| `make check-views`, `check-views-fault` | the views against the block, and the same on copies with known faults, each of which must fail |
| `make port-slacks` | worst setup and hold slack of each interface by mode and corner (a report for the integration notes) |
| `make signoff` | the whole flow from a clean build and the ECO stage, the views, then the sign-off run (`SIGNOFF_FLAGS=--record` for a recorded run, `SIGNOFF_JOBS` cores, default 12) and the own checks and reports |
| `make judge` | the sign-off run and own checks on the existing build |
| `make release` | the sign-off run at the release bars on the existing build |

`NUM_CORES` sets the thread count of every flow stage (default 8); the
recorded runs used 8. The design is one flat block, so flat timing across a
hierarchy does not apply.
