# The top's global route, and its ECO rounds, work from a reduction of 0.10 on every signal layer:
# at 0.15 one gcell in the spine's centre overflowed by one track after the route's repairs
# (GRT-0116), and an ECO round's incremental route at 0.15 ran 25 minutes and crashed.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
