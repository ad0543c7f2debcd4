# Functional mode, 16-lane derivative

# Released functional constraints
source [file join [file dirname [info script]] imc_func.sdc]

# Neighbors' edges
# The derivative's larger tree is held to lower least mean arrivals than the
# released design's, so the port delays that depend on them are given again. The
# timer keeps one delay per clock edge and takes the later figure, so -add_delay
# replaces the released value and leaves the other clocks' delays in place.
# Each least mean is in the reading of mean_clock_arrival, midway between the
# earliest and the latest derated arrival. On the derivative's trees that
# reading comes 8 to 12 ps under the latest rising arrival that the clock check
# holds at its least means (392 ps for clk_s, 360 ps for aclk), so clk_s takes
# 383 ps and aclk 359 ps here, which keeps the neighbors' edges at or after
# their insertion limits at SS (specification, section The 16-lane derivative).
set strobe_lag [neighbor_lag clk_pll 380 345]
set sample_lag [neighbor_lag clk_s 450 383]
set register_lag [neighbor_lag aclk 380 359]

set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1220 + $sample_lag}] -add_delay $transmit
set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1085 + $sample_lag}] -add_delay $observation
set_output_delay {*}[at_mean_arrival clk_s] -min [expr {-$sample_lag}] -add_delay $cancellation
set_input_delay {*}[at_mean_arrival clk_pll] -max [expr {237 + $strobe_lag}] -add_delay [get_ports align_strobe]
set_input_delay {*}[at_mean_arrival aclk] -max [expr {746 + $register_lag}] -add_delay $register_in
set_output_delay {*}[at_mean_arrival aclk] -min [expr {-$register_lag}] -add_delay $register_out
