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

The figures below come from the commits and runs named in each row. The
layout figures are from placement and the clock tree with placement
parasitics. The design has not been routed in detail yet, so no figure rests
on extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core | 8.333 ns, slow corner, OCV 5% | setup WNS +0.18 ns, TNS 0 after the clock tree | runs/03, 070a9df |
| Hold | at both corners | +0.02 ns after the clock tree | runs/03, 070a9df |
| Placement slack at 120 MHz | -0.42 ns or better | +0.22 ns, TNS 0 | runs/03, 070a9df |
| Global routing | no overflow | 0 overflow on Metal2 to Metal5 | runs/04, 8d3c763 |
| Chip interval | 9,300 cycles at 21 units, 12,400 at 14 | 12,288 | bench workload, 8d3c763 |
| Record latency | constant, 9,600 at 21 units, 12,800 at 14 | 12,414 in every idle run (spread 0) | bench, 8d3c763 |
| Pixel latency | 48 cycles | 36 | bench latency, 8d3c763 |
| Cells | about 30,000 (at most 90,000) | 48,509 logic cells at 14 units, 53,425 at 21 | runs/01, runs/03 |
| Starting utilization | 52% | 53.3% at the floorplan | runs/03 |
| Die | 1.4:1, long side west to east | 2,032.13 x 1,451.52 um | runs/03 |
| Stage balance | spread 1.2 ns | 2.82 ns (miss) | runs/03 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 8d3c763 |
| Coverage | 90% of lines and branches | 100% and 100% | 8d3c763 |
| Static IR drop | 2.5% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Status

Closed:
- the specification, interface, design review and integration notes
- the bit-exact model with its tests, and the test chips it generates
- the full RTL at 14 lag units, chosen from trial synthesis
- the self-checking testbench, passing all eleven runs on RTL with every record compared with the model
- mutants and coverage above their bars
- the flow through the clock tree and global routing, with the floorplan, pins, power grid and eight scan chains checked by `scripts/check_floorplan.py`, and the early sign-off run passing

Open:
- The locked cycle goals of 9,300 and 9,600 cycles are stated at 21 lag units. At 14 units a pair takes four passes, so the chip interval is 12,288 and the record latency 12,414 cycles. Both are inside the specification's limits at four passes, and both stand in `signoff/pending`.
- The stage-balance rule fails at placement: the IFFT stages sit at +0.3 to +1.3 ns and the intensity and peak-search stages at up to +3.1 ns.
- Detailed routing, the GDS, the full sign-off run in both modes with power, IR drop, DRC and LVS, the hand-off views, the scan shift simulation and the four-state reset simulation have not been run yet.
- Survivors 9, 93 and 103 of the mutant draw cannot be caught by a short test. The first is a term of the estimator's clock-gate enable that another term already covers. The other two are valid flops without reset, which their own next clock edge clears while reset is held with the clocks running. Survivor 104 changes no output: it updates the peak search's running lag index in cycles whose sum is always zero.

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
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC in build/views |
| `make signoff` | the whole flow from a clean build, then the full sign-off run |

`NUM_CORES` sets the thread count of every flow stage (default 8). The
design is one flat block, so flat timing across a hierarchy does not apply.
