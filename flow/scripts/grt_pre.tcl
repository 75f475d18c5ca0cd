# Metal3 for global route
# Every net of a facing burst-buffer pair runs along its channel to the east mouth, and global route
# overflowed there by one or two tracks in about 40 gcells with Metal3 adjusted by 0.5. A region
# adjustment over the channels only made the router's Metal3 capacity nonsense (-473% reduction), so
# Metal3 keeps 65% of its tracks over the whole core instead.
set_global_routing_layer_adjustment Metal3 0.35
