# Layout settings, release 1.3.1

# Settings of release 1.3
source [file join [file dirname [info script]] .. h16_1_3 layout.tcl]

# Clock tree
# Let hold repair after the tree take setup slack. In the shift mode the AXI
# inputs reach the request registers through the aclk delay chain about 200 ps
# after the scan clock's mean arrival, and the same inputs carry the request
# enable in the functional mode. Without the option the repair left 34 of them
# up to 90 ps short of hold, and winning the setup back resized 43,000 cells
# and took routed utilization to 63.3%.
dict set layout_settings cts_hold_options {-allow_setup_violations}
