# ept_lane: the specification's limits for the hardened lane (four copies in ept_tile)
kind = "block"
kit = "asap7"
cells = 144000                  # ceiling: twice the lane's estimate of 72,000 cells

[limits]
ir_drop_pct = 0.6               # the lane's share of 3% per rail; the top takes 2.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.5 }   # each active SRAM macro

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# the lane's outline at RTL freeze: 189.000 by 152.280 um, 64% utilization (cells and macros over the core)
[[goal]]
figure = "die_area_um2"
min = 28780
max = 28781
