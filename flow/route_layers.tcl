# Routing layers and capacity

# Signals and clocks on Metal1 to Metal5; TopMetal1 and TopMetal2 carry only
# the grid.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# Capacity kept back by layer. Metal1 is mostly rails and cell pins, and
# Metal2 takes the pin access of every cell, so the lower layers keep more
# in hand for detailed routing. The SRAMs block Metal1 to Metal4, so every
# vertical wire of lanes 2 and 3 runs down the corridor between the east
# bank column and the core edge; at 0.5 on Metal2 that corridor was the
# last place over the kept capacity.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
