# Bowerbird-WBM: the specification's limits for the block wbm at its 1 GHz grade (configuration wbm_1g).
# Outline, pins, macros and every other limit are the 850 MHz base's; core_clk and the budgets that follow it change.
kind = "block"
kit = "asap7"
cells = 100000                       # a ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                      # static drop on each supply rail

[routing]
top_layer = "M7"                     # signals on M1 to M7; the top's bus owns a third of M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
# The 850 MHz figures scaled by the clock ratio, 1000/850
macro_mw = { fakeram_256x64 = 1.77, fakeram_256x128 = 2.95, fakeregfile_128x64 = 1.18, fakeregfile_64x64 = 1.18 }

# Clocks: core_clk 1 GHz and reg_clk 100 MHz (asynchronous) in func; scan shift at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, in func: each keeps its share of the period at 850 MHz (530, 590, 470 and 640 of 1,176 ps).
[[timing.port]]
name = ["cmd_*", "wdat_*"]           # command and write data, west edge
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["axi_*"]                     # AXI4 write master, north edge
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = ["cpl_*"]                     # completions, south edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["drn_*"]                     # drain descriptors and program-done, east edge
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["csr_*"]                     # register port on reg_clk, south edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift, at 100 MHz.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Any other port, in any mode, and the drivers and loads of all.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_beat_rate_permille"          # write-data beats accepted per 1,000 cycles, sustained
min = 1000

[[goal]]
figure = "bench_completion_rate_permille"    # completions sent per 1,000 cycles, in a burst
min = 1000

[[goal]]
figure = "bench_completion_latency_cycles"   # last write response to completion, no contention
max = 12

# Outline: the 850 MHz base's, so that the grade takes its place in the chip floorplan (die 31,639 um2).
[[goal]]
figure = "die_area_um2"
max = 31700
