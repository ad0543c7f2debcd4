# Flow constraints, both modes at once

# Root clocks
create_clock -name clk_pll -period 678.168 [get_ports clk_pll]
create_clock -name aclk -period 1356.336 [get_ports aclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Divided clocks at the leaf gates
set half_pins {}
set slow_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    if {[string match *u_gate_s_* $name]} {
        lappend slow_pins $output
    } elseif {[string match *u_gate_half_* $name] || [string match *u_gate_train* $name]} {
        lappend half_pins $output
    }
}
# clk_half: rising edges 1 and 5 of clk_pll, high for half a clk_pll period
create_generated_clock -name clk_half -source [get_ports clk_pll] -edges {1 2 5} $half_pins
# clk_s: rising edges 1 and 9 of clk_pll
create_generated_clock -name clk_s -source [get_ports clk_pll] -edges {1 2 9} $slow_pins

# A generated clock stops every other clock at its pin, so scan_clk needs its own
# copy on the gate outputs to reach the gated flops. Two generated clocks on one pin
# stop the tree builder, so the copies are made only once the tree is built.
set scan_clocks [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # scan_clk through the clk_half gates
    create_generated_clock -name scan_half -add -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 $half_pins
    # scan_clk through the clk_s gates
    create_generated_clock -name scan_s -add -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 $slow_pins
    set scan_clocks [get_clocks {scan_clk scan_half scan_s}]
}

# scan_mode selects one clock family at each root mux, and both are timed here.
set_clock_groups -name root_mux -physically_exclusive \
    -group [get_clocks {clk_pll clk_half clk_s aclk}] -group $scan_clocks

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take twice the cells' derate.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Neighbors' edges
# The neighbors' registers are clocked at the insertion limits at the slow corner
# (380 ps for clk_pll and aclk, 450 ps for clk_s), later than this block's, whose
# mean arrival there the clock check holds at or above the least figure given
# below. Their trees are taken to scale with the corner as this one does, so each
# port is timed against a neighbor edge that comes (limit - least) / least of this
# block's own mean arrival after it. An input is launched that much later, and an
# output must hold that much longer. Before the tree the lag is 0.
proc neighbor_lag {clock limit least} {
    expr {[mean_clock_arrival $clock slow] * ($limit - $least) / $least}
}
set strobe_lag [neighbor_lag clk_pll 380 355]
set sample_lag [neighbor_lag clk_s 450 398]
set register_lag [neighbor_lag aclk 380 360]

set transmit [get_ports {tx_valid tx_band[*] tx_i[*] tx_q[*]}]
set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1220 + $sample_lag}] $transmit
set_input_delay {*}[at_mean_arrival clk_s] -min 0 $transmit

set observation [get_ports {rx_valid rx_i[*] rx_q[*]}]
set_input_delay {*}[at_mean_arrival clk_s] -max [expr {1085 + $sample_lag}] $observation
set_input_delay {*}[at_mean_arrival clk_s] -min 0 $observation

set cancellation [get_ports {cancel_valid cancel_i[*] cancel_q[*]}]
set_output_delay {*}[at_mean_arrival clk_s] -max 1355 $cancellation
set_output_delay {*}[at_mean_arrival clk_s] -min [expr {-$sample_lag}] $cancellation

set_input_delay {*}[at_mean_arrival clk_pll] -max [expr {237 + $strobe_lag}] [get_ports align_strobe]
set_input_delay {*}[at_mean_arrival clk_pll] -min 0 [get_ports align_strobe]

set register_in [get_ports -filter "direction == input" s_axi_*]
set register_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}[at_mean_arrival aclk] -max [expr {746 + $register_lag}] $register_in
set_input_delay {*}[at_mean_arrival aclk] -min 0 $register_in
set_output_delay {*}[at_mean_arrival aclk] -max 746 $register_out
set_output_delay {*}[at_mean_arrival aclk] -min [expr {-$register_lag}] $register_out

# Scan ports, with scan_en timed like the chain inputs so that it gets a buffer tree
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# Functional inputs also reach the chain flops' D pins in shift mode, where the timer
# still checks them against scan_clk. Time them on scan_clk too, so that their hold
# is repaired here and not only at sign-off.
set functional_in [get_ports {align_strobe tx_* rx_*}]
set functional_in [concat $functional_in $register_in]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 -add_delay $functional_in
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay $functional_in

# Uncertainty
set_clock_uncertainty -setup 20.345 [get_clocks clk_pll]
set_clock_uncertainty -setup 40.69 [get_clocks clk_half]
set_clock_uncertainty -setup 81.38 [get_clocks clk_s]
set_clock_uncertainty -setup 40.69 [get_clocks aclk]
set_clock_uncertainty -setup 300 $scan_clocks
set_clock_uncertainty -hold 8 [all_clocks]

# Register crossing
# aclk has no phase relation to clk_pll. Every crossing is a request or acknowledge
# through a two-flop synchronizer, or data that the handshake holds still, so the
# path is bounded to one clk_pll period instead of being timed between the clocks.
set core_clocks [get_clocks {clk_pll clk_half clk_s}]
set_max_delay -ignore_clock_latency 678.168 -from [get_clocks aclk] -to $core_clocks
# Same crossing, towards the register clock.
set_max_delay -ignore_clock_latency 678.168 -from $core_clocks -to [get_clocks aclk]
# The synchronizers make hold between the two sides meaningless.
set_false_path -hold -from [get_clocks aclk] -to $core_clocks
# Same, towards the register clock.
set_false_path -hold -from $core_clocks -to [get_clocks aclk]

# Resets
# rst_n and aresetn are asynchronous and enter only through two-flop synchronizers,
# so their paths are bounded to one clk_pll period and have no hold check.
set resets [get_ports {rst_n aresetn}]
set_max_delay -ignore_clock_latency 678.168 -from $resets
# Same reason, for hold.
set_false_path -hold -from $resets
