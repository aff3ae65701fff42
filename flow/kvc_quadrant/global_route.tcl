# LAYER ADJUSTMENTS
# The crowding is local and horizontal: on M4 and M6 in the strip below the vaults, where the
# vault buses and both H-trees run, and on M4 under the ingress SRAMs. The upper layers are held
# back less than the pin layers, so that the router moves those wires up instead of detouring.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

