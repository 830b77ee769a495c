# dpd: limits from the Lauenburg-DPD block specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_orx"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift, every domain at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_orx"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# functional port budgets
[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tx_out_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "orx_*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# throughput, TX latency and update time from the bench
[[goal]]
figure = "bench_tx_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 24

[[goal]]
figure = "bench_max_update_cycles"
max = 55000

# outline fixed at RTL freeze: 56% starting utilization in a 3:2 rectangle,
# die 273.294 um x 185.760 um
[[goal]]
figure = "die_area_um2"
max = 50768
