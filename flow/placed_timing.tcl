# ============================================================================
# placed_timing.tcl : setup slack of the placed block at one period
# ============================================================================

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)

# Ideal clocks before the tree; the derates and uncertainty come from the SDC.
set ::CORE_PERIOD $::env(PLACED_PERIOD)
source $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set raw_slack [sta::worst_slack -max]
set raw_tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format end

# The flow repairs only slew and load at placement, so the placed slack is
# also given after a setup repair by sizing and buffering. The repaired
# database is not saved.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
estimate_parasitics -placement

set table [open $::env(PLACED_TABLE) a]
puts $table [format "%-8s %10.3f %10.3f %10.3f %10.3f" $::env(PLACED_PERIOD) \
  $raw_slack $raw_tns [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $table

report_checks -path_delay max -fields {fanout cap slew} -digits 3
