# The H-tree's nets keep to the layers that the flow gives in htree_layers;
# the router may leave them only on the way into pins.
set_net_routing -layers $::htree_layers [get_nets $::htree_nets]
