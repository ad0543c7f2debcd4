# Scan ports in functional mode

# The scan ports keep their functional budget of half a clk_pll period beside
# their scan_clk timing, so that placement, the tree repair and the ECO stage
# see the path from scan_in to the head of each chain, as sign-off's func mode does.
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
