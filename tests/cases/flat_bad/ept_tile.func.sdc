source constraints/ept_tile.func.sdc

# 400 ps of setup uncertainty leaves the row store's longest stage short, so the checks must fail
set_clock_uncertainty -setup 400 [get_clocks clk]
