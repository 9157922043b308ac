# Before global routing

# Route signals on M2 to M7 and clock trunks on M5 to M7. M1 carries cell pins alone, and M8 and M9 the
# supply. The leaf clock nets keep the M5 to M7 range that the clock tree step gave them.
set_routing_layers -signal M2-M7 -clock M5-M7

# Leave a quarter of each layer to detailed routing
set_global_routing_layer_adjustment M2-M7 0.25
