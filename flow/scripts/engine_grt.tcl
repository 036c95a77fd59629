# Global-route capacity of the engine's layers
# The spine's wires are long straight runs on M4 and M6, where the platform's uniform 0.25 holds back a
# quarter of the tracks that the detailed router can use. M2 and M3 keep more in reserve for the pin
# access of the spine's cells.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
