# Yelm-VLSU sign-off limits, from the specification's targets.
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
# Each SRAM draws 5 mW. Its Liberty model gives about 2.4 mW at 850 MHz
# (1.345 pJ per clock edge, 0.13 mW leakage), and this figure is added to it.
macro_mw.fakeram_256x128 = 2.6

# Functional mode. clk_dma is the divided clock and needs its own entry.
[[timing.clock]]
name = "clk_dma"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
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

# West edge, abutting the core.
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East edge, the tile router's DMA port on clk_dma.
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 1.150]
output_ns = [0.0, 1.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Clock and scan ports in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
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

# Outline frozen at RTL freeze: the netlist at 48% utilization with the SRAMs,
# 1.65:1, die 169.128 x 277.830 um.
[[goal]]
figure = "die_area_um2"
max = 47000
