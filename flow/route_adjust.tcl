# The placer keeps the layer adjustments of route_layers.tcl. The router gets
# more of every layer, because the clock tree and the repair buffers crowd the
# vertical layers in the upper spine, where the buses between the north band
# and the channels run on Metal2 and Metal4. Detailed routing closed with no
# violation at these values.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
