# Scan shift mode

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode pins
# The root muxes pass scan_clk to every flop in this mode.
set_case_analysis 1 [get_ports scan_mode]
# Every flop loads its scan input and every gate's test enable is open.
set_case_analysis 1 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan ports
source /opt/signoff/sdc.tcl

set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# Functional ports
# Every flop takes its scan input while scan_en is high, so these ports carry
# nothing that is captured. They share the scan ports' budget to stay constrained.
set functional_in [get_ports {rst_n aresetn align_strobe tx_* rx_*}]
set functional_in [concat $functional_in [get_ports -filter "direction == input" s_axi_*]]
set functional_out [get_ports {cancel_*}]
set functional_out [concat $functional_out [get_ports -filter "direction == output" s_axi_*]]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $functional_in
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_in
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $functional_out
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_out

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they take twice the cells' derate.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Resets
# rst_n and aresetn are held high while the chains shift, and each enters a two-flop
# synchronizer whose first stage is a chain link, so the ports are bounded to one
# scan_clk period and have no hold check.
set resets [get_ports {rst_n aresetn}]
set_max_delay -ignore_clock_latency 10000 -from $resets
# Same reason, for hold.
set_false_path -hold -from $resets
