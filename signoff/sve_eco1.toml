# -----------------------------------------------------------------------------
# sve_eco1.toml  Sign-off configuration of ECO 1, release 1.2
# -----------------------------------------------------------------------------
include  = ["signoff/sve_eco1.limits.toml", "signoff/sve_block.toml"]
design   = "eco/design.json"
patience = 3                   # about 50,000 cells and five macros

[files]
# The patched RTL synthesised alone, so that equivalence proves the changed
# block against the new function
synth = "build/flow/results/ihp-sg13g2/sve/eco1_synth/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/sve/eco1/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sve/eco1/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------
[frozen]
start  = "build/flow/results/ihp-sg13g2/sve/eco/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopMetal2"]
reason = "ECO 1 is a metal-only change on release 1.1's final block: only spare cells already placed are wired in, so every base layer, cell place, pin and port and the clock tree's cells, places and sinks stay as released, and the supply grid on TopVia1 and TopMetal1 and the chip's TopMetal2 stay untouched. The clock wires are held by the routing, not by this table"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 25

# -----------------------------------------------------------------------------
# Interface contract
# -----------------------------------------------------------------------------
# The pin plan and the abstract of the release are committed. A rebuild that
# moves a pin or changes the abstract must fail.
[[rebuilt]]
committed = "views/sve_pins.csv"
built     = "build/eco1/views/sve_pins.csv"

[[rebuilt]]
committed = "views/sve.lef"
built     = "build/eco1/views/sve.lef"

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# Requests that meet at the ports and registers. The patched bench holds
# twelve runs, the most that the design's own bench allows, so these three
# stand here, where they count for coverage and mutants but not for the bench
# check.
[[extra_bench]]
top      = "sve_tb"
files    = ["build/eco1/src/tb/sve_sram_monitor_pkg.sv", "build/eco1/src/tb/sve_tb.sv"]
defines  = ["SVE_COLLISIONS"]
plusargs = ["+test=port_collisions +seed=12",
            "+test=register_collisions +seed=13",
            "+test=reset_collisions +seed=14"]

# -----------------------------------------------------------------------------
# Faults for the project's own checks
# -----------------------------------------------------------------------------
[[fault]]
name    = "stage_group_slowed"
build   = "env FAULT_VARIANT=eco1 openroad -no_splash -no_init -threads 4 -exit tests/faults/slow_stage_group.tcl"
command = "make stage-balance NUM_CORES=4 RELEASE=1.2"
says    = "STAGE BALANCE FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco1/6_final.odb", "build/eco1/views/sve_slow.spef", "build/eco1/views/sve_fast.spef"]

[[fault]]
name    = "register_on_clock_root"
build   = "env FAULT_VARIANT=eco1 openroad -no_splash -no_init -threads 4 -exit tests/faults/register_on_clock_root.tcl"
command = "make clock-report NUM_CORES=4 RELEASE=1.2"
says    = "clk_core skew"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco1/6_final.odb", "build/eco1/views/sve_slow.spef", "build/eco1/views/sve_fast.spef"]

[[fault]]
name    = "late_sram_clock"
build   = "env FAULT_VARIANT=eco1 openroad -no_splash -no_init -threads 4 -exit tests/faults/late_sram_clock.tcl"
command = "make sram-hold NUM_CORES=4 RELEASE=1.2"
says    = "write pins with negative hold"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco1/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco1/6_final.spef",
           "build/eco1/views/sve_slow.spef", "build/eco1/views/sve_fast.spef"]

[[fault]]
name    = "swapped_scan_links"
build   = "env FAULT_VARIANT=eco1 python3 tests/faults/swap_scan_links.py"
command = "make scan-shift RELEASE=1.2"
says    = "not pclk alone"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco1/6_final.v"]

[[fault]]
name    = "counter_rule_of_1_1"
patch   = "tests/faults/counter_rule_of_1_1.patch"
fails   = "bench:run/test=clear_events,seed=15"

[[fault]]
name    = "counter_events_swapped"
patch   = "tests/faults/counter_events_swapped.patch"
fails   = "bench:run/test=clear_events,seed=15"

[[fault]]
name    = "pslverr_without_reset"
patch   = "tests/faults/pslverr_without_reset_eco1.patch"
command = "make reset-xcheck RELEASE=1.2"
says    = "unknown samples on control outputs after reset"

[[fault]]
name    = "surface_memory_moved"
build   = "openroad -no_splash -no_init -exit tests/faults/move_surface_memory.tcl"
command = "make -o place check-floorplan RELEASE=1.2"
says    = "FAIL  u_surf in the middle band"
needs   = ["build/flow/results/ihp-sg13g2/sve/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/sve/base/3_place.odb",
           "build/flow/results/ihp-sg13g2/sve/eco1/6_final.odb"]

[[fault]]
name    = "liberty_arc_scaled"
build   = "python3 scripts/views_fault.py liberty-arc build/eco1/views"
command = "make check-views NUM_CORES=4 RELEASE=1.2"
says    = "check-views: FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco1/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco1/6_final.def",
           "build/eco1/views/sve_slow.spef", "build/eco1/views/sve_fast.spef",
           "build/eco1/views/sve_slow.lib", "build/eco1/views/sve_slow_early.lib",
           "build/eco1/views/sve_fast.lib", "build/eco1/views/sve_fast_early.lib",
           "build/eco1/views/sve_shift_slow.lib", "build/eco1/views/sve_shift_slow_early.lib",
           "build/eco1/views/sve_shift_fast.lib", "build/eco1/views/sve_shift_fast_early.lib",
           "build/eco1/views/sve_func_slow.sdc", "build/eco1/views/sve_func_fast.sdc",
           "build/eco1/views/sve_shift_slow.sdc", "build/eco1/views/sve_shift_fast.sdc",
           "build/eco1/views/sve.lef", "build/eco1/views/sve.v", "build/eco1/views/sve_power.v", "build/eco1/views/sve_pins.csv",
           "build/eco1/views/sve.gds"]

[[fault]]
name    = "early_table_late"
build   = "python3 scripts/views_fault.py early-as-late build/eco1/views"
command = "make check-views NUM_CORES=4 RELEASE=1.2"
says    = "check-views: FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco1/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco1/6_final.def",
           "build/eco1/views/sve_slow.spef", "build/eco1/views/sve_fast.spef",
           "build/eco1/views/sve_slow.lib", "build/eco1/views/sve_slow_early.lib",
           "build/eco1/views/sve_fast.lib", "build/eco1/views/sve_fast_early.lib",
           "build/eco1/views/sve_shift_slow.lib", "build/eco1/views/sve_shift_slow_early.lib",
           "build/eco1/views/sve_shift_fast.lib", "build/eco1/views/sve_shift_fast_early.lib",
           "build/eco1/views/sve_func_slow.sdc", "build/eco1/views/sve_func_fast.sdc",
           "build/eco1/views/sve_shift_slow.sdc", "build/eco1/views/sve_shift_fast.sdc",
           "build/eco1/views/sve.lef", "build/eco1/views/sve.v", "build/eco1/views/sve_power.v", "build/eco1/views/sve_pins.csv",
           "build/eco1/views/sve.gds"]


[[fault]]
name    = "late_table_underated"
build   = "python3 scripts/views_fault.py late-underated build/eco1/views"
command = "make check-views NUM_CORES=4 RELEASE=1.2"
says    = "check-views: FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco1/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco1/6_final.def",
           "build/eco1/views/sve_slow.spef", "build/eco1/views/sve_fast.spef",
           "build/eco1/views/sve_slow.lib", "build/eco1/views/sve_slow_early.lib",
           "build/eco1/views/sve_fast.lib", "build/eco1/views/sve_fast_early.lib",
           "build/eco1/views/sve_shift_slow.lib", "build/eco1/views/sve_shift_slow_early.lib",
           "build/eco1/views/sve_shift_fast.lib", "build/eco1/views/sve_shift_fast_early.lib",
           "build/eco1/views/sve_func_slow.sdc", "build/eco1/views/sve_func_fast.sdc",
           "build/eco1/views/sve_shift_slow.sdc", "build/eco1/views/sve_shift_fast.sdc",
           "build/eco1/views/sve.lef", "build/eco1/views/sve.v", "build/eco1/views/sve_power.v", "build/eco1/views/sve_pins.csv",
           "build/eco1/views/sve.gds"]
