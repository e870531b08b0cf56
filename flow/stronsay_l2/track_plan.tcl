# Routing layers of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The global router keeps 15% of each layer's tracks back for the detailed router. The stock 25% left the hub's
# middle short of vertical tracks; the routed top's router violations say whether 15% is enough.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
