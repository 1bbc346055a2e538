# GLOBAL ROUTING CAPACITY
# M2 keeps a quarter of its tracks for the pin access of the cells. The upper layers keep 15%
# for the detailed router, as in the bank.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
