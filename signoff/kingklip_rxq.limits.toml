# kingklip_rxq: the specification's limits
kind = "block"
kit = "asap7"

# planned size: about 50,000 logic cells, with room for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each 256x128 macro at 2.0 mW, each smaller macro at 1.0 mW
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.0
fakeram7_256x32 = 1.0
fakeregfile_32x46 = 1.0

[timing]
# Gray pointers and reset synchronizers: one period of the faster clock
max_delay_ns = 1.176

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pcie_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# parser and response streams, south edge
[[timing.port]]
name = "meta_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# host DMA engine, north edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# doorbells on pcie_clk, west edge
[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan pins while the block runs (east edge)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clocks, resets and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# one frame every two cycles, sustained
[[goal]]
figure = "bench_frame_interval_cycles"
max = 2.0

# metadata accepted to DMA command issued, without contention
[[goal]]
figure = "bench_command_latency_cycles"
max = 9
