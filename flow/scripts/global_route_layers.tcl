# Metal2 and Metal3 carry the cell pins, so they get the largest reductions
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
