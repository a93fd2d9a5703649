# Signal layers and global-routing reserves, shared by the global route and the trial scripts.
# M2 and M3 carry the pin access and keep the platform's reserve of a quarter. M4 to M7 reach no cell
# pin, and with that reserve there the router ended on 53 edges over the reserve with tracks still free.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
