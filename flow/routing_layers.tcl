# Routing layers

# Route signals on M2 to M7 and the clock trees on M4 to M7. M1 carries only
# the cells' own pins, and M8 and M9 only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep 65% of M2 and half of M3 free for the detailed router's pin access,
# and 15% of the layers above. With a quarter kept on M3 to M7 and half of
# M2, 1.0's detailed route took 4.3 hours: over half of its markers lay on
# M2, while its global route used 14% of M5 and 5% of M7 against 60% of what
# it left of M2. Less kept above M3 moves the long wires up.
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
