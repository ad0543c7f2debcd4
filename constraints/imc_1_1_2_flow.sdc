# Flow constraints, release 1.1.2

# Flow constraints of release 1.1.1, with its neighbors' lags
source [file join [file dirname [info script]] imc_1_1_1_flow.sdc]

# Scan ports in functional mode
# The released flow constraints time the scan ports on scan_clk alone, while
# sign-off's func mode gives them half a clk_pll period. On a new layout the
# hold buffers at scan_in[0] took its path to the head of the chain 18.8 ps
# past that budget at SS, unseen by the flow. The budgets are those of the
# 16-lane flow constraints.
source [file join [file dirname [info script]] imc_scan_func.sdc]
