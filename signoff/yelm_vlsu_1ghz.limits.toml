# Yelm-VLSU 1 GHz speed grade: sign-off limits from the specification's
# targets for the grade. Function, outline, pins, layers, cells and goals are
# the 850 MHz block's; the clocks, the edge budgets and the SRAM power follow
# the faster clock.
kind = "block"
kit = "asap7"

# The planned size is an estimate of about 50,000 cells. This is a ceiling
# at twice that, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
# Each SRAM draws 5 mW at 850 MHz, 5.9 mW at 1 GHz. Its Liberty model gives
# about 2.8 mW at 1 GHz (1.345 pJ per clock edge, 0.13 mW leakage), and this
# figure is added to it.
macro_mw.fakeram_256x128 = 3.1

# Functional mode. clk_dma is clk_core divided by two and needs its own entry.
[[timing.clock]]
name = "clk_dma"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on both clock ports.
[[timing.clock]]
name = "clk_dma"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# West edge, abutting the core: the 850 MHz budgets' share of the period
# (40% in, 45% out).
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East edge, the tile router's DMA port on clk_dma: 49% of its period.
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Clock and scan ports in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, against the 10 ns test clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the bench's workload run.
[[goal]]
figure = "bench_requests_per_cycle"
min = 4.0

[[goal]]
figure = "bench_load_latency_cycles"
max = 5

# The 850 MHz block's outline: the grade takes the same place in the tile.
[[goal]]
figure = "die_area_um2"
max = 47000
