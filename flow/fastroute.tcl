# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Capacity held back per layer for access to cell pins. A channel between
# macros has no such pins, and with 65 % held back on Metal2 the spectrum
# channel overflowed, while detailed routing of the cell area took seconds.
# Metal2 therefore keeps 35 %. Placement sees it everywhere, and global
# routing only over the cell rows (pin_reserve.tcl).
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
