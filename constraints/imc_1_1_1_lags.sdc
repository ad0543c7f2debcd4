# Neighbors' lags of release 1.1.1, which its functional and flow constraints
# both read after the released files, so that the two set them alike

# The released least means (355, 398 and 360 ps) are judged in the clock
# check's reading, the latest rising arrival without derates, while the lag
# multiplies the mean in the reading of mean_clock_arrival, midway between the
# earliest and the latest derated arrival, which comes 6 to 9 ps earlier on
# the 1.1 trees. The released edges therefore stand before the neighbors'
# insertion limits at SS. Here each least mean is taken in the reading of
# mean_clock_arrival, at or below the mean that the 1.1 layout shows at SS
# (349.6, 391.5 and 357.5 ps), so that the neighbors' edge, mean x limit /
# least, lands at or after its limit (specification, section Timing budgets).
# The timer keeps one delay per clock edge and takes the later figure, so
# -add_delay replaces the released value and leaves the other clocks' delays in
# place. The scan ports' functional budgets take no lag and stay as released.
set strobe_lag [neighbor_lag clk_pll 380 349]
set sample_lag [neighbor_lag clk_s 450 391]
set register_lag [neighbor_lag aclk 380 357]

set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1220 + $sample_lag}] -add_delay $transmit
set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1085 + $sample_lag}] -add_delay $observation
set_output_delay {*}[at_mean_arrival clk_s] -min [expr {-$sample_lag}] -add_delay $cancellation
set_input_delay {*}[at_mean_arrival clk_pll] -max [expr {237 + $strobe_lag}] -add_delay [get_ports align_strobe]
set_input_delay {*}[at_mean_arrival aclk] -max [expr {746 + $register_lag}] -add_delay $register_in
set_output_delay {*}[at_mean_arrival aclk] -min [expr {-$register_lag}] -add_delay $register_out
