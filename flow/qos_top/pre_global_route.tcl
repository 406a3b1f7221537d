# M6 at its full track count
# Four scan wires beside u_slice0's west edge need four M6 tracks where the platform's 25%
# adjustment leaves three, and every extra pass ended with that overflow. M6 carries under a
# tenth of the top's wiring.

set_global_routing_layer_adjustment M6 0

