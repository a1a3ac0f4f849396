# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity held back per layer. Metal2 carries the cell pin access and
# crowds first, so it keeps the most in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
