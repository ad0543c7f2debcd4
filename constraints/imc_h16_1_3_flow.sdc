# Flow constraints, release 1.3

# Flow constraints of the 16-lane derivative
source [file join [file dirname [info script]] imc_h16_flow.sdc]

# Neighbors' edges
# The lags are set again from the least means in the reading of
# mean_clock_arrival, 383 ps for clk_s and 359 ps for aclk, as the functional
# constraints give them. The 1.2 flow constraints keep 392 and 360 ps, with
# which the 1.2 layout was made. clk_pll keeps 345 ps. -add_delay replaces the
# delay of the same clock edge and leaves the scan_clk delays in place.
set sample_lag [neighbor_lag clk_s 450 383]
set register_lag [neighbor_lag aclk 380 359]

set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1220 + $sample_lag}] -add_delay $transmit
set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1085 + $sample_lag}] -add_delay $observation
set_output_delay {*}[at_mean_arrival clk_s] -min [expr {-$sample_lag}] -add_delay $cancellation
set_input_delay {*}[at_mean_arrival aclk] -max [expr {746 + $register_lag}] -add_delay $register_in
set_output_delay {*}[at_mean_arrival aclk] -min [expr {-$register_lag}] -add_delay $register_out
