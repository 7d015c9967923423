# metal-only eco
# The changed nets are routed on M2 to M5 alone, so that V5 and every layer
# above it stay as the base has them.
set metal_bottom_layer M2
set metal_top_layer M5
set metal_new_net_pattern {^code_}
