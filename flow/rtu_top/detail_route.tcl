# The detailed router takes its layers from here, up to M7 (see the settings).
set_routing_layers -signal M2-M7 -clock M4-M7
