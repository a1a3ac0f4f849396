# ============================================================================
# route_repair.tcl : clock tree and hold repair on the extracted routes
# ============================================================================

set extraction [list -ext_model_file $::env(RCX_RULES)]

# The tree is balanced on estimated wires. Routed, its branches through the
# crowded band north of the spectrum cluster come out up to 0.09 ns later
# than estimated and those in the open east area as much earlier, so it is
# evened out again on the extracted routes.
set start [clock seconds]
repair_clock_tree -max_skew $::env(ROUTED_CLOCK_SKEW) -rounds 4 -more_rounds -extract_args $extraction
puts "route_repair: clock tree, [expr {[clock seconds] - $start}] s"

# Hold was repaired on global-route estimates. The SRAM data inputs lose
# most of that margin to detailed routing and to sign-off's
# minimum-capacitance fast corner, so hold is repaired once more on the
# extracted routes.
set start [clock seconds]
repair_routed_timing -rounds 2 -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_layers \
  -extract_args $extraction
puts "route_repair: hold margin $::env(ROUTED_HOLD_MARGIN) ns, [expr {[clock seconds] - $start}] s"

# Metal fill
# The router treats fill as fixed metal. Fill drawn before these repairs
# shut in the pins of the cells that they move and add, and their rounds
# were undone, so the fill is drawn after them. It keeps clear of the
# clock nets, so that the tree evened out above stays balanced.
source $::env(METAL_FILL_TCL)
set start [clock seconds]
draw_metal_fill $::env(METAL_FILL_RULES) $::env(METAL_FILL_CLOCK_SPACE)
puts "route_repair: metal fill, [expr {[clock seconds] - $start}] s"
