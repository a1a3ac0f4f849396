# ============================================================================
# pin_reserve.tcl : Metal2 pin reserve kept to the cell rows
# ============================================================================

# The Metal2 reserve is for access to cell pins, so it is cut only where
# cells stand. The spectrum channel, the keep-outs at its two ends and the
# margin between core and die have no pins and keep all their tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channels [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set blockage
}]
if {[llength $channels] != 1} {
  utl::error FLW 40 "pin_reserve: [llength $channels] soft blockages, expected the spectrum channel"
}
set channel [[lindex $channels 0] getBBox]

# channel column, with the 20 um keep-outs of the banks' outer edges
set end_keepout 20.0
set core_x1    [expr {[$core xMin] / double($dbu)}]
set core_y1    [expr {[$core yMin] / double($dbu)}]
set core_x2    [expr {[$core xMax] / double($dbu)}]
set core_y2    [expr {[$core yMax] / double($dbu)}]
set channel_x1 [expr {[$channel xMin] / double($dbu)}]
set channel_x2 [expr {[$channel xMax] / double($dbu)}]
set channel_y1 [expr {[$channel yMin] / double($dbu) - $end_keepout}]
set channel_y2 [expr {[$channel yMax] / double($dbu) + $end_keepout}]

set metal2_reserve 0.35
set_global_routing_layer_adjustment Metal2 0.0
foreach region [list \
    [list $core_x1    $core_y1    $channel_x1 $core_y2] \
    [list $channel_x2 $core_y1    $core_x2    $core_y2] \
    [list $channel_x1 $core_y1    $channel_x2 $channel_y1] \
    [list $channel_x1 $channel_y2 $channel_x2 $core_y2]] {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment $metal2_reserve
}
puts "pin_reserve: [expr {round($metal2_reserve * 100)}] % of Metal2 held back in the core,\
  none in x $channel_x1 to $channel_x2, y $channel_y1 to $channel_y2 um"
