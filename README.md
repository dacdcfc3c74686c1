# garnierite-sve

The SVE engine measures the motion of AIS-cued ships for a spaceborne SAR ship
monitor. It takes a 64 x 64 image chip from the focusing core as azimuth
spectra, forms four 16-bin looks with a pipelined 16-point inverse FFT,
correlates the intensities of adjacent looks over 7 x 7 lags, fits the three
correlation peaks, and emits one 80-bit velocity record per chip for the
refocus stage. The results are bit-exact against the NumPy model in `model/`.

The block is hardened flat on IHP SG13G2 at 120 MHz, with five two-port
512 x 32 SRAM macros, 14 lag units and 48,509 logic cells. The specification
is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
chip integrator's notes are in `doc/integration.rst`.

![Routed design: look memories in the north and south rows, the surface memory at the east end of the middle band, the logic between them](doc/images/sve_routed.png)

## Targets and measured results

The figures below come from the runs and commits named in each row. The
layout and sign-off figures are from run 06, a full sign-off run on the
routed block built from the RTL of commit e66c842 with the flow of commit
b19cfe8. The RTL at the head of the repository is the rebalanced version of
run 07 (commit fb874ef). It passes the testbench, mutants and coverage and
routes with no violation, at +0.35 ns setup and +0.01 ns hold in the
project's own extraction, but it has not been through the full sign-off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core, setup | 8.333 ns at the slow corner, OCV 5% | -0.170 ns on 7 endpoints (IFFT stage 1), extracted parasitics | runs/06, b19cfe8 |
| Hold | at every corner | -0.024 ns at the fast corner on 8 spectrum input ports | runs/06, b19cfe8 |
| Placement slack at 120 MHz | -0.42 ns or better | +0.22 ns, TNS 0 | runs/03, 070a9df |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, antennas clean | runs/06, b19cfe8 |
| LVS, grid, placement, equivalence | clean | pass | runs/06, b19cfe8 |
| DRC decks | clean | pass (density not checked by the run) | runs/06, b19cfe8 |
| Static IR drop | 2.5% per rail | 0.06% on VDD and on VSS | runs/06, b19cfe8 |
| Power in the workload | | 50.5 mW | runs/06, b19cfe8 |
| Slew, capacitance | Liberty limits | 9 capacitance misses (output buffers to record pins, one SRAM read net) | runs/06, b19cfe8 |
| Chip interval | 9,300 cycles at 21 units, 12,400 at 14 | 12,288 | bench workload, fb874ef |
| Record latency | constant, 9,600 at 21 units, 12,800 at 14 | 12,414 in every idle run (spread 0) | bench, fb874ef |
| Pixel latency | 48 cycles | 36 | bench latency, fb874ef |
| Cells | about 30,000 (at most 90,000) | 48,509 logic cells at 14 units, 53,425 at 21 | runs/01, runs/03 |
| Starting utilization | 52% | 53.3% at the floorplan | runs/03 |
| Die | 1.4:1, long side west to east | 2,032.13 x 1,451.52 um | runs/03 |
| Stage balance | spread 1.2 ns | 2.92 ns routed (run 06); after rebalancing 1.63 ns at placement and 2.03 ns routed (run 07, own extraction) | runs/06, runs/07 |
| Scan | eight chains, no clock mixing | 8 chains, 5,504 flops, shift simulation passes on the final netlist | runs/06 |
| Control outputs after reset | known | four-state check passes | runs/06 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | fb874ef |
| Coverage | 90% of lines and branches | 99.9% and 99.2% | fb874ef |

## Status

Closed:
- the specification, interface, design review and integration notes
- the bit-exact model with its tests, and the test chips it generates
- the full RTL at 14 lag units, chosen from trial synthesis
- the self-checking testbench, passing all eleven runs on RTL and on both netlists (gatesim) with every record compared with the model
- mutants and coverage above their bars
- the flow to GDS with the floorplan, pins, power grid, eight scan chains and the SRAMs clocked 0.7 ns early, and a full sign-off run in both modes in which 25 checks passed, DRC and LVS among them, and only slack and electrical failed (runs/signoff.csv holds its figures)
- the scan shift simulation, the four-state reset check, the floorplan check and the stage-balance script, each seen to fail on a bad input

Open (each stands in `signoff/pending` with its figure):
- The locked cycle goals of 9,300 and 9,600 cycles are stated at 21 lag units. At 14 units a pair takes four passes, so the chip interval is 12,288 and the record latency 12,414 cycles. Both are inside the specification's limits at four passes.
- Setup misses by 0.170 ns on 7 endpoints in the IFFT's first stage, hold by 0.024 ns on spectrum input ports at the fast corner, and 9 pins exceed their capacitance limit. A first ECO round (run 08, `make eco`) repaired setup (+0.23 ns) and hold (+0.11 ns) in the project's own extraction, but left 5 capacitance and 2 slew misses, and it has not been through sign-off.
- The stage-balance rule fails: 2.92 ns routed before rebalancing, 2.03 ns routed after it (run 07).
- The sign-off run's DRC does not check density.
- The RTL freeze is not declared, since the rebalanced RTL has not been through the full sign-off.
- Survivors of the mutant draw that no short test can catch: a term of the estimator's clock-gate enable that another term already covers (9 or 10 by draw), two valid flops without reset that their own next clock edge clears while reset is held with the clocks running (93 and 103, or 95 and 106), a peak-search update in cycles whose sum is always zero (104 or 107), and the IFFT's 18-bit saturation detect, which no 16-bit input reaches (21).

The design is not signed off.

## Tools

The project needs the `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS verdict signs the block off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, the IHP SG13G2
kit (`$PDK_ROOT/ihp-sg13g2`), Verilator, Icarus Verilog, KLayout, and Python 3
with NumPy and pytest.

## Use

The test command, as CI runs it:

    .ci/run

It runs `make ci`: the model tests, the testbench with mutants and goals, the
flow through placement with the floorplan and scan check, and the early
sign-off run on the placed database. Other targets:

| Target | Result |
|---|---|
| `make model`, `make cases` | model tests, regenerated test chips |
| `make bench`, `make mutants` | sign-off's bench checks, with mutants |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final` | flow stages in build/flow, each rerun when its inputs change |
| `make check-floorplan`, `early`, `place-timing`, `picture` | checks and the placement picture |
| `make scan-shift`, `reset-xcheck`, `stage-balance` | the project's own checks on the final netlist, the RTL and the routed database |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC in build/views |
| `make signoff` | the whole flow from a clean build, the full sign-off run, then the project's own checks |

`NUM_CORES` sets the thread count of every flow stage (default 8). The
design is one flat block, so flat timing across a hierarchy does not apply.
