# Layout settings, 16-lane derivative

# Floorplan
# Core of about 1.5:1, sized in the specification for 62% routed utilization
dict set layout_settings core_sites 4122
dict set layout_settings core_rows 550
# Stack each column's eight weight macros into one block at the core's middle
dict set layout_settings weight_stack 1
# Keep the pins in the order of the released abstract, spread over the longer edges
dict set layout_settings released_pin_abstract views/imc.lef

# Placement
dict set layout_settings place_density 0.62

# Clock tree
# Mean register arrival ceilings at the slow corner in the flow's estimate, and
# the least means that the constraints and the clock check assume. aclk aims
# 16 ps over its least mean, because its root delay steps are 24 ps and its
# routed mean came 3 ps under the estimate. clk_s aims 3 ps under the 399 ps
# ceiling of the specification, because its routed mean came 2 ps over it.
dict set layout_settings insertion_ceilings {clk_pll 357 aclk 376 clk_s 396}
dict set layout_settings least_mean {clk_pll 345 aclk 360 clk_s 392}
# Finish the root delay with a strong buffer, whose short step lands the clk_pll
# mean within a few picoseconds of its ceiling
dict set layout_settings root_delay_cells {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Delay the clk_s gates at their clock inputs, because the east gate's output
# net spans half the core and a weak last stage there made its registers 58 ps
# later than the west gate's
dict set layout_settings gate_delay_at_input 1
# Repair the few near misses after the tree cell by cell, because a repair of
# all cells together swapped 28,000 cells to SLVT and took the share over 25%
dict set layout_settings cts_setup_options {-few_cells}
# Give each macro clock pin a branch of its own from the trunk or its gate
dict set layout_settings macro_branches 1
# Raise the clk_s port registers' mean to 401 ps in the flow's estimate, above
# the 396 ps aimed at for all clk_s registers, because sign-off reads the routed
# port registers about 9 ps earlier than the flow does
dict set layout_settings port_register_arrival 401
