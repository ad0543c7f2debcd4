# Functional constraints with a late clock source

source constraints/imc_func.sdc

# Delay clk_pll by 200 ps ahead of its port, which pushes every core clock past its limit
set_clock_latency -source 200 [get_clocks clk_pll]
