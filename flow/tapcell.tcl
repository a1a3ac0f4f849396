# ============================================================================
# tapcell.tcl : rows cut around the macros
# ============================================================================

# The kit needs no tap cells. Rows keep 1 um off every macro, and the row
# pieces left in the 32.64 um gaps between the edge macros are dropped,
# because their keep-outs cover them whole.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 40.0

# The vertical channel of the spectrum cluster holds no cells. Its rows are
# removed, so that no rails or supply vias take the tracks that cross it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set blockage
}]
if {[llength $channels] == 0} {
  utl::error FLW 21 "tapcell: no soft blockage, expected the spectrum channel"
}
set removed 0
foreach blockage $channels {
  set channel [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$channel yMin] || [$box yMin] >= [$channel yMax]
        || [$box xMax] <= [$channel xMin] || [$box xMin] >= [$channel xMax]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left_sites [expr {([$channel xMin] - [$box xMin]) / $pitch}]
    set right_x [expr {[$box xMin] + int(ceil(([$channel xMax] - [$box xMin]) / double($pitch))) * $pitch}]
    set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
    set left_x [$box xMin]
    odb::dbRow_destroy $row
    if {$left_sites * $pitch >= 40.0 * $dbu} {
      odb::dbRow_create $block ${name}_west $site $left_x $y $orient HORIZONTAL $left_sites $pitch
    }
    if {$right_sites * $pitch >= 40.0 * $dbu} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $pitch
    }
    incr removed
  }
}
puts "tapcell: $removed rows cut at [llength $channels] parts of the spectrum channel"

# Spare cells go in once the rows are final.
source $::env(SPARE_CELLS_TCL)
