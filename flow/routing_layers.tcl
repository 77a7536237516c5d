# Routing layers

# Route signals on M2 to M7 and the clock trees on M4 to M7. M1 carries only
# the cells' own pins, and M8 and M9 only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
