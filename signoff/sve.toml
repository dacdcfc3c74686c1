# -----------------------------------------------------------------------------
# sve.toml  Sign-off configuration of the SVE engine
# -----------------------------------------------------------------------------
include = ["signoff/sve.limits.toml", "signoff/sve_block.toml"]
design  = "design.json"
patience = 3                   # about 50,000 cells and five macros

[files]
synth = "build/flow/results/ihp-sg13g2/sve/base/1_2_yosys.v"
# The block after the ECO stage (flow variant 'eco'), which is what the views hold
odb   = "build/flow/results/ihp-sg13g2/sve/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sve/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Power goals of release 2.1
# -----------------------------------------------------------------------------
# Judged as every power figure is: functional mode, typical corner, the
# bench's workload window
[[goal]]
figure = "power_mw"
max    = 35.0

[[goal]]
figure = "clock_power_mw"
max    = 11.0

# -----------------------------------------------------------------------------
# Interface contract
# -----------------------------------------------------------------------------
# The pin plan and the abstract of the release are committed. A rebuild that
# moves a pin or changes the abstract must fail.
[[rebuilt]]
committed = "views/sve_pins.csv"
built     = "build/views/sve_pins.csv"

[[rebuilt]]
committed = "views/sve.lef"
built     = "build/views/sve.lef"

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# Requests that meet at the ports and registers. The design's own bench holds
# twelve runs, the most that it allows, so these three stand here, where they
# count for coverage and mutants but not for the bench check.
[[extra_bench]]
top      = "sve_tb"
files    = ["tb/sve_sram_monitor_pkg.sv", "tb/sve_tb.sv"]
defines  = ["SVE_COLLISIONS"]
plusargs = ["+test=port_collisions +seed=12",
            "+test=register_collisions +seed=13",
            "+test=reset_collisions +seed=14"]

# -----------------------------------------------------------------------------
# Faults for the project's own checks
# -----------------------------------------------------------------------------
[[fault]]
name    = "stage_group_slowed"
build   = "openroad -no_splash -no_init -threads 4 -exit tests/faults/slow_stage_group.tcl"
command = "make stage-balance NUM_CORES=4"
says    = "STAGE BALANCE FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/views/sve_slow.spef", "build/views/sve_fast.spef"]

[[fault]]
name    = "register_on_clock_root"
build   = "openroad -no_splash -no_init -threads 4 -exit tests/faults/register_on_clock_root.tcl"
command = "make clock-report NUM_CORES=4"
says    = "clk_core skew"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/views/sve_slow.spef", "build/views/sve_fast.spef"]

[[fault]]
name    = "late_clock_root"
build   = "openroad -no_splash -no_init -threads 4 -exit tests/faults/late_clock_root.tcl"
command = "make clock-report NUM_CORES=4"
says    = "clk_core mean insertion"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/views/sve_slow.spef", "build/views/sve_fast.spef"]

[[fault]]
name    = "clock_dummy_load"
build   = "openroad -no_splash -no_init -threads 4 -exit tests/faults/clock_dummy_load.tcl"
command = "make clock-report NUM_CORES=4"
says    = "dummy load planted_clock_load"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/views/sve_slow.spef", "build/views/sve_fast.spef"]

[[fault]]
name    = "late_sram_clock"
build   = "openroad -no_splash -no_init -threads 4 -exit tests/faults/late_sram_clock.tcl"
command = "make sram-hold NUM_CORES=4"
says    = "write pins with negative hold"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco/6_final.spef",
           "build/views/sve_slow.spef", "build/views/sve_fast.spef"]

[[fault]]
name    = "swapped_scan_links"
build   = "python3 tests/faults/swap_scan_links.py"
command = "make scan-shift"
says    = "not pclk alone"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.v"]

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
patch   = "tests/faults/pslverr_without_reset.patch"
command = "make reset-xcheck"
says    = "unknown samples on control outputs after reset"

[[fault]]
name    = "surface_memory_moved"
build   = "openroad -no_splash -no_init -exit tests/faults/move_surface_memory.tcl"
command = "make -o place check-floorplan"
says    = "FAIL  u_surf in the middle band"
needs   = ["build/flow/results/ihp-sg13g2/sve/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/sve/base/3_place.odb"]

[[fault]]
name    = "liberty_arc_scaled"
build   = "python3 scripts/views_fault.py liberty-arc build/views"
command = "make check-views NUM_CORES=4"
says    = "check-views: FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco/6_final.def",
           "build/views/sve_slow.spef", "build/views/sve_fast.spef",
           "build/views/sve_slow.lib", "build/views/sve_slow_early.lib",
           "build/views/sve_fast.lib", "build/views/sve_fast_early.lib",
           "build/views/sve_shift_slow.lib", "build/views/sve_shift_slow_early.lib",
           "build/views/sve_shift_fast.lib", "build/views/sve_shift_fast_early.lib",
           "build/views/sve_func_slow.sdc", "build/views/sve_func_fast.sdc",
           "build/views/sve_shift_slow.sdc", "build/views/sve_shift_fast.sdc",
           "build/views/sve.lef", "build/views/sve.v", "build/views/sve_power.v", "build/views/sve_pins.csv",
           "build/views/sve.gds"]

[[fault]]
name    = "early_table_late"
build   = "python3 scripts/views_fault.py early-as-late build/views"
command = "make check-views NUM_CORES=4"
says    = "check-views: FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco/6_final.def",
           "build/views/sve_slow.spef", "build/views/sve_fast.spef",
           "build/views/sve_slow.lib", "build/views/sve_slow_early.lib",
           "build/views/sve_fast.lib", "build/views/sve_fast_early.lib",
           "build/views/sve_shift_slow.lib", "build/views/sve_shift_slow_early.lib",
           "build/views/sve_shift_fast.lib", "build/views/sve_shift_fast_early.lib",
           "build/views/sve_func_slow.sdc", "build/views/sve_func_fast.sdc",
           "build/views/sve_shift_slow.sdc", "build/views/sve_shift_fast.sdc",
           "build/views/sve.lef", "build/views/sve.v", "build/views/sve_power.v", "build/views/sve_pins.csv",
           "build/views/sve.gds"]

[[fault]]
name    = "late_table_underated"
build   = "python3 scripts/views_fault.py late-underated build/views"
command = "make check-views NUM_CORES=4"
says    = "check-views: FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco/6_final.def",
           "build/views/sve_slow.spef", "build/views/sve_fast.spef",
           "build/views/sve_slow.lib", "build/views/sve_slow_early.lib",
           "build/views/sve_fast.lib", "build/views/sve_fast_early.lib",
           "build/views/sve_shift_slow.lib", "build/views/sve_shift_slow_early.lib",
           "build/views/sve_shift_fast.lib", "build/views/sve_shift_fast_early.lib",
           "build/views/sve_func_slow.sdc", "build/views/sve_func_fast.sdc",
           "build/views/sve_shift_slow.sdc", "build/views/sve_shift_fast.sdc",
           "build/views/sve.lef", "build/views/sve.v", "build/views/sve_power.v", "build/views/sve_pins.csv",
           "build/views/sve.gds"]

[[fault]]
name    = "insertion_underated"
build   = "python3 scripts/views_fault.py insertion-underated build/views"
command = "make check-views NUM_CORES=4"
says    = "check-views: FAIL"
needs   = ["build/flow/results/ihp-sg13g2/sve/eco/6_final.odb", "build/flow/results/ihp-sg13g2/sve/eco/6_final.def",
           "build/views/sve_slow.spef", "build/views/sve_fast.spef",
           "build/views/sve_slow.lib", "build/views/sve_slow_early.lib",
           "build/views/sve_fast.lib", "build/views/sve_fast_early.lib",
           "build/views/sve_shift_slow.lib", "build/views/sve_shift_slow_early.lib",
           "build/views/sve_shift_fast.lib", "build/views/sve_shift_fast_early.lib",
           "build/views/sve_func_slow.sdc", "build/views/sve_func_fast.sdc",
           "build/views/sve_shift_slow.sdc", "build/views/sve_shift_fast.sdc",
           "build/views/sve.lef", "build/views/sve.v", "build/views/sve_power.v", "build/views/sve_pins.csv",
           "build/views/sve.gds"]
