# Josselin-SEQ matrix-unit sequencer, base revision: the specification's limits

kind = "block"
kit = "asap7"
cells = 40000                       # ceiling: twice the corrected estimate of about 20,000

[limits]
ir_drop_pct = 2                     # the block's share of the 3% per rail; the chip's grid above the M9 pins takes the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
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

# OUTLINE, fixed at RTL freeze: the 3:2 outline that 52% utilization gives
# (about 28,150 um2 of routed cells and macros over a core of about 54,100 um2,
# plus the core-to-die margin)

[[goal]]
figure = "die_area_um2"
min = 54000
max = 56000
