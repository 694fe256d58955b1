# Layers of the core clock trunk, for the estimates and the routers
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets clktrunk*]
