# ept_tile: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 56000                   # ceiling: twice the top's own estimate of 28,000 cells

[limits]
ir_drop_pct = 2.4               # the top's share of 3% per rail; the lane takes 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.5 }   # each active SRAM macro

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# port budgets: external delay of the neighbouring block
[[timing.port]]
name = ["req_*", "bag_*"]       # sequencer and MLP engine, west edge
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["mem_*"]                # HBM controller across the die, south edge
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["reg_*"]                # register port on clk_reg, north edge
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"                      # any other timed port in functional mode
modes = ["func"]
input_pct = [0, 41]
output_pct = [0, 41]

[[timing.port]]
name = "*"                      # scan shift at 100 MHz
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput of the workload run: one bag every four cycles at the output
[[goal]]
figure = "bench_cycles_per_bag"
max = 4.2
