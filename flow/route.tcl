# LAYER CAPACITY
# The memories block M1 to M4 and face their pins into the west channel, so
# every memory net leaves it over the eastern column on M6, the one horizontal
# layer above them. M6 has no pins to reach, so the global router counts every
# track that the straps leave; at the stock 0.25 it overflowed by 3,659 tracks
# over that column.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
