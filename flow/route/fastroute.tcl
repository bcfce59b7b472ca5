# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# Most pin access lands on M2. With the platform's flat 0.25 the first detailed
# route left 15,510 markers after its first pass, most of them M2 end-of-line
# keep-outs. Reducing M2 and M3 further moves a quarter of the M2 demand up to
# M4 and M5 at no overflow.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.25
