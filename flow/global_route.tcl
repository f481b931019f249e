# signals on M2 to M7, clocks on M4 to M7, nothing on the chip's M8 and M9
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
