# LAYER ADJUSTMENT
set_global_routing_layer_adjustment M2-M7 0.25
