# ============================================================================
# layout.tcl : abstract LEF and netlists of the routed block
# ============================================================================

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_ODB)

# ============================================================================
# Abstract
# ============================================================================

write_abstract_lef $::env(VIEW_DIR)/lc3e.lef

# ============================================================================
# Netlists
# ============================================================================

# Fill, tap and end cells hold no logic and are left out of both netlists.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
      || [string match *_fill_* [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
puts "views: physical-only cells left out: [dict keys $physical]"

write_verilog -remove_cells [dict keys $physical] $::env(VIEW_DIR)/lc3e.v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $::env(VIEW_DIR)/lc3e_pg.v
