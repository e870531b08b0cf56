# Nets that a flow script names in layer_nets keep to the layers in layer_range, by the router's set_net_routing;
# buffers added on them later take the range over.
set_net_routing -layers $layer_range [get_nets $layer_nets]
