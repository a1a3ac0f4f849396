# ============================================================================
# timing.tcl : timing model or constraints of one corner and mode
# ============================================================================

# One corner a session, so that the model's clock-to-output delays come
# from this corner's libraries alone.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# For a timing model set_driving_cell is made to do nothing, because the
# model would otherwise count the clock port's driver into every arc. The
# user of the model gives its own drivers. The written SDC keeps them.
if {[info exists ::env(VIEW_LIB)]} {
  proc set_driving_cell {args} {}
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::CORE_PERIOD $::env(VIEW_PERIOD)
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name lc3e_$::env(VIEW_CORNER) -cell_name lc3e $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
report_checks -path_delay max -group_path_count 1 -format end
