# Layout settings, release 1.1.2

# Floorplan
# Draw the pins of releases 1.0 to 1.1.1, whose abstract chip integration holds
dict set layout_settings released_pin_places views/imc.lef

# Clock tree
# Aim clk_s 4 ps and aclk 4 ps higher than the 1.0 flow, and step the root
# delay with the 16-lane line's cells. With the 1.0 ceilings the routed clk_s
# mean in the constraints' reading came to 389.2 ps, under the 391 ps least
# mean of the 1.1.1 lags, and with clk_s alone raised the aclk mean came to
# 355.3 ps, under its 357 ps, which put the neighbors' edges at 447.97 and
# 378.21 ps, before their limits. The 1.0 steps left aclk at 361.0 ps in the
# flow's estimate under a ceiling of 365 ps and of 369 ps alike.
dict set layout_settings insertion_ceilings {clk_pll 362 aclk 369 clk_s 408}
dict set layout_settings root_delay_cells {BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
