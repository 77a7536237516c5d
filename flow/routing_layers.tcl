# Routing layers

# Route signals on M2 to M7 and the clock trees on M4 to M7. M1 carries only
# the cells' own pins, and M8 and M9 only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep a quarter of every layer for the detailed router, and half of M2.
# The third pass's 0th detailed-route iteration left over half of its 38,647
# violations on M2, most of them end-of-line keep-outs, with M2 at 50.7% of
# its tracks. With half of M2 kept free, global routing of the same clock
# tree database had no overflow and put 23% less on M2.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
