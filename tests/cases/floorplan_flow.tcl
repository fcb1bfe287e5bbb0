set_routing_layers -signal M1-M6 -clock M1-M6
