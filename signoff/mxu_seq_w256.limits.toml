# Josselin-SEQ matrix-unit sequencer, derivative with wide weight macros:
# the weight FIFO in eight 256x256 macros (two groups of four) in place of
# sixteen 256x128, with every other target of the base revision unchanged.

kind = "block"
kit = "asap7"
cells = 40000                       # ceiling: twice the estimate of about 20,000, as the base

[limits]
ir_drop_pct = 2                     # the block's share of the 3% per rail; the chip's grid above the M9 pins takes the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 8.0              # twice the 256x128 macro's 4 mW: the same energy a bit, four macros read a row
fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.15                 # reset inputs into their synchronizers

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.15
uncertainty_ns = [0.010, 0.0345]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 2.30
uncertainty_ns = [0.010, 0.069]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "inst_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ub_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "arr_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT

[[goal]]
figure = "bench_min_stream_busy_pct"  # 256-row matrix-multiplies on fresh tiles from the stream
min = 99.0

[[goal]]
figure = "bench_min_preload_busy_pct"  # 128-row matrix-multiplies on tiles already in the FIFO
min = 99.0

[[goal]]
figure = "bench_max_tile_load_cycles"
max = 128

[[goal]]
figure = "bench_max_shift_latency_cycles"
max = 8

# OUTLINE: the base revision's 3:2 outline at 52% utilization; the eight wide
# macros take 22,344 um2 against the sixteen narrow ones' 22,472 um2, so the
# same outline serves both

[[goal]]
figure = "die_area_um2"
min = 54000
max = 56000
