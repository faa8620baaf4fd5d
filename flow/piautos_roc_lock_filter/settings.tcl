# LOCK FILTER
set filter_links 16
set fanout_limit 8
set clock_net_pattern clknet_*_core_clk
set clock_leaf_pattern clknet_leaf_*_core_clk
set clock_gap_price 0.0005
set clock_reach 300.0

# ROUTING
# New routes and branches run on Metal2 to Metal4. A wire in the way of a
# used spare is routed again whole unless it has shapes on the grid's
# layers, which the patch holds.
set eco_bottom_layer Metal2
set eco_top_layer Metal4
set eco_held_layers {TopVia1 TopMetal1 TopVia2 TopMetal2}
