# Flow constraints, 16-lane derivative

# Released flow constraints
source [file join [file dirname [info script]] imc_flow.sdc]

# Neighbors' edges
# The derivative's larger tree is held to lower least mean arrivals than the
# released design's, so the port delays that depend on them are given again. The
# timer keeps one delay per clock edge and takes the later figure, so -add_delay
# replaces the released value and leaves the other clocks' delays in place.
set strobe_lag [neighbor_lag clk_pll 380 345]
set sample_lag [neighbor_lag clk_s 450 392]
set register_lag [neighbor_lag aclk 380 360]

set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1220 + $sample_lag}] -add_delay $transmit
set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1085 + $sample_lag}] -add_delay $observation
set_output_delay {*}[at_mean_arrival clk_s] -min [expr {-$sample_lag}] -add_delay $cancellation
set_input_delay {*}[at_mean_arrival clk_pll] -max [expr {237 + $strobe_lag}] -add_delay [get_ports align_strobe]
set_input_delay {*}[at_mean_arrival aclk] -max [expr {746 + $register_lag}] -add_delay $register_in
set_output_delay {*}[at_mean_arrival aclk] -min [expr {-$register_lag}] -add_delay $register_out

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
