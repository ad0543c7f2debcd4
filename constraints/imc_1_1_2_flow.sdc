# Flow constraints, release 1.1.2

# Flow constraints of release 1.1.1, with its neighbors' lags
source [file join [file dirname [info script]] imc_1_1_1_flow.sdc]

# Scan ports in functional mode
# The released flow constraints time the scan ports on scan_clk alone, while
# sign-off's func mode gives them half a clk_pll period. On a new layout the
# hold buffers at scan_in[0] took its path to the head of the chain 18.8 ps
# past that budget at SS, unseen by the flow. The budgets are those of the
# 16-lane flow constraints.
set functional_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set functional_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk_pll] -max 339.084 -add_delay $functional_scan_in
set_input_delay {*}[at_mean_arrival clk_pll] -min 0 -add_delay $functional_scan_in
set_output_delay {*}[at_mean_arrival clk_pll] -max 339.084 -add_delay $functional_scan_out
set_output_delay {*}[at_mean_arrival clk_pll] -min 0 -add_delay $functional_scan_out
set_input_delay {*}[at_mean_arrival aclk] -max 339.084 -add_delay [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival aclk] -min 0 -add_delay [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival aclk] -max 339.084 -add_delay [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival aclk] -min 0 -add_delay [get_ports {scan_out[7]}]
