# Functional constraints with an early register clock

source constraints/imc_func.sdc

# Bring aclk 100 ps earlier ahead of its port, which takes its mean below the least that the ports assume
set_clock_latency -source -100 [get_clocks aclk]
