# signals on M2 to M7, clocks on M4 to M7, nothing on the chip's M8 and M9
set_routing_layers -signal M2-M7 -clock M4-M7
# Detailed routing of run 7 began with 44,212 violations, most of them on M2
# and M3, and took three hours. Global routing leaves more of those layers free.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
