# garnierite-sve

The SVE engine measures the motion of AIS-cued ships for a spaceborne SAR ship
monitor. It takes a 64 x 64 image chip from the focusing core as azimuth
spectra, forms four 16-bin looks with a pipelined 16-point inverse FFT,
correlates the intensities of adjacent looks over 7 x 7 lags, fits the three
correlation peaks, and emits one 80-bit velocity record per chip for the
refocus stage. The results are bit-exact against the NumPy model in `model/`.

The block is hardened flat on IHP SG13G2 at 120 MHz, with five two-port
512 x 32 SRAM macros, 14 lag units and 48,759 synthesized logic cells
(62,430 cells in the routed block). The SVE Engine
Specification, the SVE Engine Interface (ports and registers), the SVE Engine
Integration Notes and the SVE Engine Design Review are in `doc/`.

![Routed block of run 13 after the ECO stage: look memories in the north and south rows, the surface memory at the east end of the middle band, the logic between them](doc/images/sve_routed.png)

## Status

**Release 1.0** is the build of commit 5e0dba6, recorded as run 13 (`runs/`): from a
fresh clone with an empty build folder, `make signoff` built the block,
judged it with `signoff run --record` and ran the project's own checks, and
`make release` then judged the same build at the release bars.

The sign-off run of that build printed `SIGNOFF PASS sve: 30 passed; not
applicable: frozen, rebuilt, levels, record`, with the lock judged, and the
project's own checks all passed on the same block. `make release` on the
same build printed `SIGNOFF PASS sve: 31 passed; not applicable: frozen,
rebuilt, levels`. The block is signed off.

The three exit criteria of the requirements hold on that build:

1. Sign-off passes at the planned 14 lag units, and the stage-balance report
   is within its limit: stage spread 1.041 ns against 1.2 ns (run 13, make
   stage-balance on the final block with the slow-corner SPEF view).
2. The testbench shows both latencies cycle-exact on the RTL and on the
   netlist. Sign-off's bench on the RTL printed `FIGURE
   pixel_latency_cycles 36`, `FIGURE record_latency_cycles 12414` and
   `FIGURE chip_interval_cycles 12288`; its gate-level simulation printed
   the same pixel and record latency on the routed netlist in all four
   initializations, and the same chip interval on the synthesized and the
   routed netlist (run 13, section 7).
3. The views are handed over: `make views`, part of `make signoff`, wrote
   GDS, LEF, Liberty at the slow and fast corners, both netlists, SPEF, SDC
   per mode and corner, the pin order and the model into build/views from
   the signed-off block, and `make check-views` passed on them (run 13).

**RTL freeze.** The RTL is frozen at commit fb874ef (the rebalanced
arithmetic stages of run 07); no RTL file has changed since. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`, and coverage runs in CI with the mutants.

Closed:
- the specification, interface, design review and integration notes
- the bit-exact model with its tests, and the test chips it generates
- the full RTL at 14 lag units, chosen from trial synthesis, and its freeze
- the self-checking testbench, passing all eleven runs on RTL and on both
  netlists (gate-level simulation) with every record compared with the model
- mutants and coverage above their bars, coverage in CI
- the flow to GDS (fixed outline, pins, power grid, eight scan chains, SRAMs
  clocked early, output buffers at their pins), timed as sign-off times the
  block (functional repairs under the functional SDC, shift-mode hold under
  the shift SDC, wire capacitance per corner), with stage balancing in the
  clock-tree and global-route hooks, and the ECO stage on the routed block;
  every stage a scripted hook that reruns when the content of its inputs
  changes
- the full sign-off in both modes (func, shift) at the slow, typical and fast
  corners on the routed GDS, from a clean build with the lock judged (run 13)
- the project's own checks on the final block, each with a planted fault in
  the sign-off configuration that makes it fail: scan shift through all
  eight chains, the four-state reset check, the floorplan and scan check,
  the stage balance (R7), the clock report (skew, insertion delay, SRAM
  lead), the SRAM write-pin hold with read setup (R9) and the view check
- the hand-off views (`make views`) and the integration notes, with figures
  from run 13

Open:
- The routed flow alone does not meet the stage-balance rule: 1.605 ns after
  detailed routing in run 13, against 1.2 ns. The final block meets it only
  through the ECO stage's balancing repair (1.041 ns). Three attempts in the
  flow (run 14) left 1.605, 1.773 and 1.466 ns; the cause is registers of
  the west stages placed far from their logic, on long wires that the
  repair before routing does not see as critical.
- The sign-off run's DRC does not check density: the block has no metal
  fill, which is left to the chip.
- Survivors of the mutant draw that no test can catch: a term of the
  estimator's clock-gate enable that another term already covers (survivor
  10), two valid flops without reset that their own next clock edge clears
  while reset is held with the clocks running (95 and 106), a peak-search
  update in cycles whose sum is always zero (107), and the IFFT's 18-bit
  saturation detect, which no 16-bit input reaches (21).

Known weaknesses:
- The SRAM read paths are the tightest margin of the block: +0.322 ns of
  setup at the slow corner (u_look3), bought by a clock lead of 0.54 to
  0.56 ns on the look memories.
- Write-pin hold on the look memories keeps 0.104 ns at the fast corner.
- The Liberty views carry no OCV derate in their setup and hold arcs and
  late clock-to-output tables, only in the early tables, and give no arcs to
  scan_mode or to the 32 inputs that nothing reads. The view check times the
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
  word-aligned; an event counted in the cycle in which CLEAR acts is lost;
  writes to CTRL and CLEAR across a presetn assertion are refused; and stray
  words on the spectrum port are held while CTRL.ENABLE is 0.
- The collision runs of the bench (port, register and reset collisions)
  count for coverage and mutants in a whole run, but not at the release bars,
  which do not run them.

## Targets and measured results

All figures are from run 13 (the clean build of release 1.0) unless the row
names another run. Timing is sign-off's: extracted parasitics scaled per
corner, 5% OCV, setup at the slow corner and hold at every corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core, setup | 8.333 ns at the slow corner | +0.322 ns, TNS 0 (shift mode +7.04 ns) | 13 |
| Hold | at every corner, both modes | +0.095 ns fast, +0.174 ns typical, +0.292 ns slow | 13 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | 13 |
| Placement slack at 120 MHz | -0.42 ns or better | +0.22 ns, TNS 0 | 03 |
| Routing | no overflow, no violation | 0 overflow, 0 router violations after the ECO stage's re-route | 13 |
| DRC decks | clean (density not checked by the run) | 0 markers (862 KLayout rules) | 13 |
| LVS, grid, placement, equivalence, crossings | clean | pass | 13 |
| Static IR drop | 2.5% per rail | 0.095% (1.14 mV) VDD, 0.068% VSS | 13 |
| Power in the workload | | 51.0 mW (25.2 mW in the clock tree) | 13 |
| Chip interval | 12,400 cycles at 14 units | 12,288 on RTL and both netlists | 13 |
| Record latency | constant, 12,800 cycles at 14 units | 12,414 on RTL and the routed netlist, spread 0 | 13 |
| Pixel latency | 48 cycles | 36 on RTL and the routed netlist | 13 |
| Cells | about 30,000 (at most 90,000) | 48,759 synthesized logic cells and 5,661 registers at 14 units; 62,430 cells routed | 13 |
| Die area | 2,966,000 um^2 | 2,037.42 x 1,455.30 um, 2,965,057 um^2 | 13 |
| Starting utilization | 52% | 53.4% at the floorplan with taps and macros' halos | 13 |
| Stage balance (R7) | spread 1.2 ns | 1.041 ns (1.605 ns before the ECO stage) | 13 |
| Clock skew, clk_core registers | 0.7 ns | 0.406 ns slow, 0.222 ns fast; insertion delay 2.65 ns slow, 1.17 ns fast | 13 |
| SRAM clock lead (R9) | 0.5 to 0.9 ns at the slow corner | 0.535 to 0.555 ns (looks), 0.677 ns (u_surf) | 13 |
| SRAM write-pin hold and read setup (R9) | met at both corners | hold +0.310 ns slow, +0.104 ns fast; read setup +0.322 ns slow | 13 |
| Scan | eight chains, no clock mixing | 8 chains, 5,661 flops, shift simulation passes on the final netlist | 13 |
| Control outputs after reset | known | four-state check passes | 13 |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 85.0% in control | 13 |
| Coverage | 90% of lines and branches | 99.9% and 99.2% | 13 |

## Release 1.0

Release 1.0 is the build of commit 5e0dba6 and run 13. From a fresh clone with an empty
build folder:

    make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"
    make release

The first builds the block, the ECO stage and the views, runs the whole
sign-off with --record, then the project's own checks and the port slack
report; the second judges the same build at the release bars. The views in
build/views come from that build. Both printed SIGNOFF PASS (run 13, section 2).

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
| `make views` | GDS, LEF, late and early Liberty of both modes at the slow and fast corners, netlist, SPEF, SDC, pin order and model in build/views |
| `make port-slacks` | worst setup and hold slack of each interface by mode and corner (a report for the integration notes) |
| `make signoff` | the whole flow from a clean build, the ECO stage, the views, the full sign-off run (`SIGNOFF_FLAGS=--record` for a recorded run), then the project's own checks and the port slack report |
| `make release` | the sign-off run at the release bars on the existing build |

`NUM_CORES` sets the thread count of every flow stage (default 8); the
recorded runs used 8. The design is one flat block, so flat timing across a
hierarchy does not apply.
