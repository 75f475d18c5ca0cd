# global routing resources
# Metal2 carries most of the pin access, so the global router gets only a third of it and detailed routing
# stays short. Metal3 keeps half for the same reason.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock nets on the two upper signal layers, as the tree was estimated
set_routing_layers -clock Metal4-$::env(MAX_ROUTING_LAYER)
