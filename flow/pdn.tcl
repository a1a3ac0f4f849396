# ============================================================================
# pdn.tcl : VDD and VSS grid for cells and SRAM macros
# ============================================================================

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, so the ring closes on Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The macros bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 straps.
# Horizontal Metal5 pairs every 10.08 um cross them and meet the TopMetal1
# straps above.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_cells} {
    lappend sram_cells [$master getName]
  }
}

define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE \
  -halo 0.4 -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.08 -spacing 3.04 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
