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
source [file join [file dirname [info script]] imc_scan_func.sdc]
