# Routing layers

# Route signals on M2 to M7 and clocks from M4 up
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# Reserve room on each layer for the detailed router
# With a flat quarter, M2 and M3 carried 42% of their tracks and M5 to M7 under 18%,
# and the detailed router's first pass left 43,558 markers, most of them on M2 and M3
# beside the cell pins. On the same tree these reserves cut the M2 and M3 demand by
# 22% and 14% with no overflow and 0.7% more wire, and cost 20 ps of setup at SS.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
