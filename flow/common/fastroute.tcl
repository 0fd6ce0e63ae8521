# The platform keeps 5% of every layer's tracks back. A routing cell here is
# 7.2 um, about 15 tracks of Metal3 and 3 of TopMetal1, so that share takes
# a whole track from each cell, a third of TopMetal1. The detailed router
# has routed the resulting overflow of a few tracks clean, so no track is
# kept back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
