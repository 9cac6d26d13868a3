# Global routing layers

# Route the clock nets on M4 and above, which the tree and its repair estimated on M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
