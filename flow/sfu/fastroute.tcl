# sfu global routing layers
# M6 is the only east-west layer over the groups, and the buses to groups 1 to 3 take about 1,850 of its
# 2,520 free tracks over group 0, so M6 and M7 keep nearly all their tracks. The lower layers get a smaller
# margin than the platform's 0.25, because the west bar's 2,133 pins and its buses leave it on them.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
