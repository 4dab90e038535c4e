# Before global routing

# Supplies of added cells
# Cells that the scan stitch creates directly in the database (lockup
# latches, output buffers) come without supply connections.
global_connect

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# Placement ran with the platform's 0.25 on every layer. M2 and M3 lose
# more, because they carry the rails and most pin access, and the layers
# above less, so that the buses between the macro columns stay on M4 to M6
# instead of detouring. Against 0.25 throughout, this gave 13 ps more setup
# slack at global routing and 400 fewer hold buffers, with the same clean
# detailed route.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
