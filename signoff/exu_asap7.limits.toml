kind = "block"
kit = "asap7"
cells = 92000                    # ceiling: twice the planned 46,000 cells

[limits]
ir_drop_pct = 2                  # static drop on each rail

[routing]
top_layer = "M7"                 # M1-M7 signal
top_supply_layer = "M9"          # M8-M9 chip power

# core clock 937.5 MHz in operation, 100 MHz in scan shift; ring clock 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.066
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# issue and load-store ports
[[timing.port]]
name = ["iss_*", "lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

# commit port and error output
[[timing.port]]
name = ["cmt_*", "err_*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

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
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# outline fixed at the second RTL freeze: 4,906.6 um2 of cells at the floorplan (scan
# flip-flops and ties in) at 58% of the core, die 189.000 x 47.250 um, 4:1, with 1.08 um
# margins, rows and sites rounded
[[goal]]
figure = "die_area_um2"
max = 8931
