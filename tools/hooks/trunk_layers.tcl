# Trunk layers

# Keep the clk_pll trunk on M6 and M7; set_net_routing is the router's own
foreach net $trunk_nets {
    set_net_routing -layers M6-M7 [$net getName]
}
