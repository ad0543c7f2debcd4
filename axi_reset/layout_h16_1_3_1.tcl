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

# Feed the macro clock gates' twins from the centre driver. The tree builder
# put two buffers in front of the north-east quadrant driver, which its twin
# shares, so pending macro 0's clock pins came 388 ps at SS, 31 ps after their
# registers and 8 ps past the 380 ps insertion limit.
dict set layout_settings gate_twins_from_centre 1
# Aim aclk 2 ps and clk_s 3 ps higher than 1.3, and step the root delays in
# fine SLVT buffers. The rst_n synchronizer on aclk starts its registers' mean
# 21 ps later than in 1.3, and the coarse steps then left the mean at 356.2 ps
# in the flow's estimate and 355.3 ps routed, under its 360 ps least mean,
# with no finer step under the ceiling. With aclk mended, the routed clk_s mean
# came 391.8 ps, 0.2 ps under its 392 ps least mean, from 395.0 ps in the
# estimate. The gate delays' next step lands at 398.0 ps.
dict set layout_settings insertion_ceilings {clk_pll 362 aclk 366 clk_s 399}
dict set layout_settings root_delay_cells {BUFx4f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# ECO stage
# Keep 5 ps of hold in hand, because sign-off read a pending macro data pin
# (wdata_in[33] of macro 1) 3.4 ps below the stage's extraction at FF, 0.9 ps
# short, where the stage had left it at +2.5 ps
dict set layout_settings eco_hold_margin 5
