# Tightened flow constraints for the ECO case

source [file join [file dirname [info script]] ../../../constraints/imc_flow.sdc]

# Add 15 ps of setup and 9 ps of hold uncertainty, which leaves a few dozen
# clk_pll setup endpoints and a few dozen hold endpoints short on the routed layout.
set_clock_uncertainty -setup 35.345 [get_clocks clk_pll]
set_clock_uncertainty -hold 17 [all_clocks]
