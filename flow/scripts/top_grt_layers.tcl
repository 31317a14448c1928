# Top global-route layers

# Keep the platform's 25% on M2 to M5
set_global_routing_layer_adjustment M2-M5 0.25

# Open M6 and M7 further
# At 25% the spine's entry into the centre block (x 290 to 300 um) overflowed by 62 on M4 to M6 in
# run top-route-6, with M7 at 6% of its tracks, and the router spent its rounds taking the
# non-default rule off the table clock nets one at a time. At 12% on M6 and M7 the same tree
# routed with no overflow.
set_global_routing_layer_adjustment M6-M7 0.12

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
