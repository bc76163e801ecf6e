# Bowerbird-WBM: the specification's limits for the block wbm on its compact outline (configuration wbm_compact).
# Clocks, ports, budgets, layers and every other limit are the 850 MHz base's; only the outline changes.
kind = "block"
kit = "asap7"
cells = 100000                       # a ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                      # static drop on each supply rail

[routing]
top_layer = "M7"                     # signals on M1 to M7; the top's bus owns a third of M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5, fakeregfile_128x64 = 1.0, fakeregfile_64x64 = 1.0 }

# Clocks: core_clk 850 MHz and reg_clk 100 MHz (asynchronous) in func; scan shift at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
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

# Port budgets by interface, in func.
[[timing.port]]
name = ["cmd_*", "wdat_*"]           # command and write data, west edge
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["axi_*"]                     # AXI4 write master, north edge
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["cpl_*"]                     # completions, south edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["drn_*"]                     # drain descriptors and program-done, east edge
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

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

# Outline: 1.4:1 for 65% utilization of the frozen RTL's cells and macros
# (die 184.356 x 132.840 um, 24,490 um2, with 2.16 um margins).
[[goal]]
figure = "die_area_um2"
max = 24500
