# Global routing settings of nemours_rbn

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve room for the detailed router
# Metal1 holds the rails and the cell pins, so it keeps most of its tracks
# free. Metal2 and Metal4 carry every net between the middle band and the
# bank channels through the column gap, which has no cells, so they keep
# less in reserve than is usual on this kit. These are set here rather than
# before placement, where the placer would read them as a crowded die.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
