kind = "block"
kit = "ihp-sg13g2"
cells = 68000                    # ceiling: twice the planned 34,000 cells

[limits]
ir_drop_pct = 3                  # static drop on each rail

[routing]
top_layer = "Metal5"             # Metal1-Metal5 signal
top_supply_layer = "TopMetal1"    # block grid; TopMetal2 is the chip's

# core clock 166.7 MHz in operation, 25 MHz in scan shift; ring clock 20 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.998
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
[[timing.clock]]
name = "*"
uncertainty_ns = [0.050, 0.180]

# issue and load-store ports
[[timing.port]]
name = ["iss_*", "lsu_*"]
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

# commit port and error output
[[timing.port]]
name = ["cmt_*", "err_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# register ring at half its period
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan ports in either mode, at half the period of the clock that times them
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan shift: every port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_alu_ops_per_cycle"   # FIGURE alu_ops_per_cycle, dependent ALU stream of the workload run
min = 1.0

# one 64x64 multiply every 64/W cycles, W the multiplier pass width (8 to 32)
[[goal]]
figure = "bench_mul_pass_width"
min = 8
max = 32
[[goal]]
figure = "mul_cycles_times_pass_width"
value = "bench_mul_interval_cycles * bench_mul_pass_width"
max = 64

# outline fixed at the second RTL freeze: 607,504.7 um2 of cells at the floorplan (scan
# flip-flops and ties in) at 60% of the core, die 2,056.320 x 514.080 um, 4:1, with 7.68
# and 7.56 um margins, rows and sites rounded
[[goal]]
figure = "die_area_um2"
max = 1057114
