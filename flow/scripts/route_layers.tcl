# layer capacities
# Metal2 is held back hardest, because crowding it is what slows the detailed router at this size.
# The placer never sees these values, so they are set here rather than in FASTROUTE_TCL.
set_global_routing_layer_adjustment Metal2 0.65
# Metal3 keeps 60% of its tracks, because with half of them the delay channel, where every delay SRAM
# pin is reached along the channel on Metal3 and Metal5, overflowed by one track after the repairs
# of global route
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 carries a tenth of the demand, so it loses only 5%, which gives the delay channel's middle
# rows, where the horizontal layers were full, another track or two
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
