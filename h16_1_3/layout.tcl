# Layout settings, release 1.3

# Outline, macro and pin places, and clock figures of release 1.2
source [file join [file dirname [info script]] .. h16 layout.tcl]

# Placement
# Fix each gate that serves one macro clock pin, and its enable register, by
# the clk_pll quadrant driver nearest to that pin, and feed the gates of each
# quadrant from a twin of its driver, at the head of their pins' branches
dict set layout_settings macro_gates 1

# Clock tree
# Aim clk_pll 5 ps higher than 1.2, because its earliest registers came 62 ps
# before the latest clk_s registers at SS, and the history enable registers at
# the trunk 60 ps before the transmit port registers that they read. clk_half
# follows clk_pll, while clk_s keeps its own ceiling. Aim aclk 12 ps lower,
# because its routed mean came 11 to 13 ps over the estimate in two builds,
# and its latest register 3.3 ps over the 380 ps limit.
dict set layout_settings insertion_ceilings {clk_pll 362 aclk 364 clk_s 396}
# Step the root delay with a middle-sized RVT buffer too, because after two
# BUFx2 stages the next slower step overshot the clk_pll ceiling by more than
# 8 ps and the fastest one left the mean at 354.9 ps
dict set layout_settings root_delay_cells {BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
