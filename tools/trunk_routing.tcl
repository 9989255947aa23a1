# trunk nets on the layers of the trunk's wire rule
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets [lmap net $::trunk_nets {$net getName}]]
