# Global routing keeps part of Metal1 to Metal3 for the detailed router's pin access. With the
# larger reserve of r20 (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the nets that must go round a
# bank row found no room at the channel mouths and were sent across the macros: 7,836 of its 8,741
# tracks of overflow lay where a macro leaves no capacity. The same placement routed with the values
# below left 1,622 there.
set_global_routing_layer_adjustment Metal1 0.7
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.0
