# garnierite-sve

The SVE engine measures the motion of AIS-cued ships for a spaceborne SAR ship
monitor. It takes a 64 x 64 image chip from the focusing core as azimuth
spectra, forms four 16-bin looks with a pipelined 16-point inverse FFT,
correlates the intensities of adjacent looks over 7 x 7 lags, fits the three
correlation peaks, and emits one 80-bit velocity record per chip for the
refocus stage. The results are bit-exact against the NumPy model in `model/`.

The block is hardened flat on IHP SG13G2 at 120 MHz, with five two-port
512 x 32 SRAM macros, 14 lag units and 48,759 logic cells. The SVE Engine
Specification, the SVE Engine Interface (ports and registers), the SVE Engine
Integration Notes and the SVE Engine Design Review are in `doc/`.

![Routed block after the ECO stage: look memories in the north and south rows, the surface memory at the east end of the middle band, the logic between them](doc/images/sve_routed.png)

## Status

The specification's limits now state the cycle goals at the 14 lag units
chosen from trial synthesis (chip interval at most 12,400 cycles, record
latency at most 12,800) and the die area at the outline fixed at RTL freeze
(at most 2,966,000 um^2). The last full sign-off, run 11, met both cycle
goals at those limits (12,288 and 12,414 cycles) and passed every other
check, and `signoff/pending` is empty. Since run 11 the flow times the block
as sign-off does (run 12, a trial judged by the project's own checks only).
The clean sign-off and release run from a fresh clone of this flow (run 13)
has not been recorded at this commit, so the block is not yet signed off.

**RTL freeze.** The RTL is frozen at commit fb874ef (the rebalanced
arithmetic stages of run 07); no RTL file has changed since. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`, and coverage runs in CI with the mutants.

Closed:
- the specification, interface, design review and integration notes
- the bit-exact model with its tests, and the test chips it generates
- the full RTL at 14 lag units, chosen from trial synthesis, and its freeze
- the self-checking testbench, passing all eleven runs on RTL and on both
  netlists (gatesim) with every record compared with the model
- mutants and coverage above their bars, coverage in CI
- the flow to GDS (floorplan, pins, power grid, eight scan chains, SRAMs
  clocked early, output buffers at their pins) and the ECO stage on the
  routed block (clock sinks on trunks, stage balance, hold and setup, full
  re-route), every stage a scripted hook that reruns when its inputs change
- the full sign-off in both modes (func, shift) at the slow, typical and fast
  corners on the routed GDS (run 11): timing, slew, capacitance, fanout,
  clocks, DRC, LVS, antennas, IR drop, power, equivalence, crossings, gate
  simulation, coverage and mutants all pass; runs/signoff.csv holds its
  figures
- the project's own checks on the final block: scan shift through all eight
  chains, the four-state reset check, the floorplan and scan check, the stage
  balance (R7) and the clock report (skew, insertion delay, SRAM lead), each
  seen to fail on a bad input, and the hold report on the SRAM write pins
  (R9)
- the hand-off views (`make views`): GDS, LEF, Liberty at the slow and fast
  corners (one session each), netlist, SPEF, SDC, pin order and model

Open:
- The clean sign-off and release run (run 13), from a fresh clone with an
  empty build folder, which also judges the lock check (not applicable in
  run 11).
- The sign-off run's DRC does not check density: the block has no metal
  fill, which is left to the chip.
- Survivors of the mutant draw that no test can catch: a term of the
  estimator's clock-gate enable that another term already covers (survivor
  10), two valid flops without reset that their own next clock edge clears
  while reset is held with the clocks running (95 and 106), a peak-search
  update in cycles whose sum is always zero (107), and the IFFT's 18-bit
  saturation detect, which no 16-bit input reaches (21).

Known weaknesses:
- The routed flow alone does not meet the stage-balance rule: the trial of
  run 12 read 1.605 ns after routing, with one wire-bound register of
  ifft_s1; the ECO stage's balancing repair brought it to 1.030 ns.
- The look memories lead the registers by about 0.5 ns; the specification's
  figure is restated from the read-setup and write-hold margins that the
  lead buys (section 11), and the SRAM read setup is the tighter of the two.

The figures below are those of run 11, on the flow before run 12.

## Targets and measured results

All figures are from run 11 (sign-off of the routed block after the ECO
stage, RTL frozen at fb874ef, flow of the commit that records run 11) unless
the row names another run. Timing is at the slow corner for setup and at
every corner for hold, with sign-off's extracted parasitics and 5% OCV.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core, setup | 8.333 ns at the slow corner | +0.198 ns, TNS 0 (shift mode +5.33 ns) | 11 |
| Hold | at every corner, both modes | +0.062 ns fast, +0.138 ns typical, +0.257 ns slow | 11 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | 11 |
| Clock-pin slew | 150 ps at the typical corner | no pin over | 11 |
| Placement slack at 120 MHz | -0.42 ns or better | +0.22 ns, TNS 0 | 03 |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, antennas clean | 10, 11 |
| DRC decks | clean (density not checked by the run) | 0 markers | 11 |
| LVS, grid, placement, equivalence, crossings | clean | pass | 11 |
| Static IR drop | 2.5% per rail | 0.081% (0.97 mV) | 11 |
| Power in the workload | | 50.8 mW | 11 |
| Chip interval | 9,300 cycles at 21 units (lock); 12,400 at 14 | 12,288 | 11 (bench) |
| Record latency | constant; 9,600 at 21 units (lock); 12,800 at 14 | 12,414 in every idle run (spread 0) | 11 (bench) |
| Pixel latency | 48 cycles | 36 | 11 (bench) |
| Cells | about 30,000 (at most 90,000) | 48,759 logic cells, 5,661 registers at 14 units (53,425 logic cells at 21) | 11, 01 |
| Starting utilization | 52% | 51.9% of the core from synthesized area; 53.4% at the floorplan with taps and macros' halos | 11 |
| Die | 1.4:1, long side west to east | 2,037.42 x 1,455.30 um | 11 |
| Stage balance (R7) | spread 1.2 ns | 1.152 ns | 11 |
| Clock skew, clk_core registers | 0.7 ns | 0.367 ns slow, 0.237 ns fast; insertion delay 2.60 ns slow, 1.20 ns fast | 11 |
| SRAM clock lead (R9) | about 0.7 ns (0.5 to 0.9 taken) at the slow corner | 0.50 to 0.53 ns (looks), 0.66 ns (u_surf) | 11 |
| SRAM write-pin hold (R9) | met at both corners | +0.235 ns slow, +0.111 ns fast (A_DIN) | 11 |
| Scan | eight chains, no clock mixing | 8 chains, 5,661 flops, shift simulation passes on the final netlist | 11 |
| Control outputs after reset | known | four-state check passes | 11 |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 85.0% in control | 11 |
| Coverage | 90% of lines and branches | 99.9% and 99.2% | 11 |

## Tools

The project needs the `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS verdict signs the block off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, the IHP SG13G2
kit (`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog, KLayout, and Python 3
with NumPy and pytest.

## Use

The test command, as CI runs it:

    .ci/run

It runs `make ci`: the model tests, the testbench with coverage and mutants,
the flow through placement with the floorplan and scan check, and the early
sign-off run on the placed database. The goals are judged only by the whole
run (`make signoff`), because the die area goal needs the routed block; CI
prints the bench's cycle figures but does not judge them. Other targets:

| Target | Result |
|---|---|
| `make model`, `make cases` | model tests, regenerated test chips |
| `make bench`, `make mutants` | sign-off's bench checks; with coverage and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | flow stages in build/flow, each rerun when the content of its inputs changes |
| `make eco` | the ECO stage on the routed block, with its final report and GDS (flow variant `eco`) |
| `make check-floorplan`, `early`, `place-timing`, `picture`, `routed-picture` | checks and layout pictures |
| `make scan-shift`, `reset-xcheck`, `stage-balance`, `clock-report`, `sram-hold` | the project's own checks and reports on the final block |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC, pin order and model in build/views |
| `make signoff` | the whole flow from a clean build, the ECO stage, the views, the full sign-off run, then the project's own checks |

`NUM_CORES` sets the thread count of every flow stage (default 8); the
recorded runs used 8. The design is one flat block, so flat timing across a
hierarchy does not apply.
