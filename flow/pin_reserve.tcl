# ============================================================================
# pin_reserve.tcl : Metal2 pin reserve kept to the cell rows
# ============================================================================

# The Metal2 reserve is for access to cell pins, so it is cut only where
# cells stand. The parts of the spectrum channel, the keep-outs at their
# ends and the margin between core and die have no pins and keep all their
# tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channels [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set blockage
}]
if {[llength $channels] == 0} {
  utl::error FLW 40 "pin_reserve: no soft blockage, expected the spectrum channel"
}

# channel column and the channel's parts in it, with the 20 um keep-outs
# of the banks' outer edges
set end_keepout 20.0
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set spans {}
foreach blockage $channels {
  set box [$blockage getBBox]
  set channel_x1 [expr {[$box xMin] / double($dbu)}]
  set channel_x2 [expr {[$box xMax] / double($dbu)}]
  lappend spans [list [expr {[$box yMin] / double($dbu) - $end_keepout}] [expr {[$box yMax] / double($dbu) + $end_keepout}]]
}
set spans [lsort -real -index 0 $spans]

set metal2_reserve 0.35
set_global_routing_layer_adjustment Metal2 0.0
set regions [list [list $core_x1 $core_y1 $channel_x1 $core_y2] [list $channel_x2 $core_y1 $core_x2 $core_y2]]
set below $core_y1
foreach span $spans {
  lappend regions [list $channel_x1 $below $channel_x2 [lindex $span 0]]
  set below [lindex $span 1]
}
lappend regions [list $channel_x1 $below $channel_x2 $core_y2]
foreach region $regions {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment $metal2_reserve
}
puts "pin_reserve: [expr {round($metal2_reserve * 100)}] % of Metal2 held back in the core,\
  none in x $channel_x1 to $channel_x2 at y $spans um"
