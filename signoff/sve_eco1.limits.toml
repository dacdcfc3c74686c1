# sve_eco1: limits of ECO 1 on release 1.1, the same as those of sve

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # twice the estimate of about 30,000 cells

[limits]
ir_drop_pct = 2.5                  # static drop on each rail

[timing]
max_delay_ns = 8.333               # crossings and asynchronous inputs: one clk_core period at most

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333                  # 120 MHz, the focusing core's sample rate
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz from the housekeeping processor
uncertainty_ns = [0.05, 0.25]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz
uncertainty_ns = [0.05, 0.25]

# ports, functional mode
[[timing.port]]
name = ["spec_*"]                  # west edge, from the focusing core's last stage across half the die
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["rec_*"]                   # east edge, to the refocus stage
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["apb_*"]                   # north edge, on pclk
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]                  # test ports while the block runs
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

# throughput and latency at the 14 lag units set from trial synthesis: four
# passes per pair, so the limits at 21 units (three passes: 9,300 and 9,600
# cycles) scale by 4/3 with the pass count
[[goal]]
figure = "bench_chip_interval_cycles"
max = 12400

[[goal]]
figure = "bench_max_record_latency_cycles"
max = 12800

[[goal]]
figure = "record_latency_spread_cycles"
value = "bench_max_record_latency_cycles - bench_min_record_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_pixel_latency_cycles"
max = 48

# outline at RTL freeze: 1.4:1, sized for 52% starting utilization from the
# frozen RTL's synthesized cells and the five macros (2,037.42 x 1,455.30 um)
[[goal]]
figure = "die_area_um2"
max = 2966000
