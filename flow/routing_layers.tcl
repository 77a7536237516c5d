# Routing layers

# Route signals on M2 to M7 and the clock trees on M4 to M7. M1 carries only
# the cells' own pins, and M8 and M9 only the supply mesh. The global router
# gets half of M2, because the detailed router reaches nearly every cell pin
# through M2, which the global router does not see. In the first pass, with a
# quarter reserved on every layer, M2 was the fullest layer at 47% of its
# tracks against 29% overall, and most of the 7,060 violations left were
# end-of-line, spacing and short markers on M2 and M3 at cell pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
