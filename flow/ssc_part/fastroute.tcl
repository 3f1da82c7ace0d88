# ssc_part global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every wire between the column and the west banks runs through the band, whose only
# horizontal layers are Metal3 and Metal5, and the banks leave no track above them that
# a net can reach. The band overflowed by about 6% with the top's reserves (0.5 on
# Metal3, 0.15 above), so Metal3 and Metal5 keep only a small one here. Metal2 keeps the
# largest, for pin access. Metal4 keeps none: with the banks' diodes in the band, the
# column's flops overflowed it by one track in three gcells, and it carries only 22% of
# its tracks.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05
