# ROUTING RESOURCES
# Metal2 carries most of the pin access and Metal3 the west pin field, so the
# global router leaves more of their tracks free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
