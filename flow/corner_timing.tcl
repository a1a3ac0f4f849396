# ============================================================================
# corner_timing.tcl : setup and hold slack at one corner and mode
# ============================================================================

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(TIMING_MODE)
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

set table [open $::env(CLOCK_TABLE) a]
puts $table [format "%-8s %-6s %9.3f %10.3f %9.3f %10.3f" $::env(CLOCK_CORNER) $::env(TIMING_MODE) \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $table
