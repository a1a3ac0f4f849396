# ============================================================================
# cts_repair.tcl : timing repair behind the clock tree, both modes
# ============================================================================

# The flow's own repair is skipped, because port budgets move with the tree
# and must be read again before any repair. SDC_FILE is gone by this step,
# so the constraints come in under POST_CTS_SDC.
set ::clock_tree_built 1

# functional repair
set ::SIGNOFF_MODE func
source $::env(POST_CTS_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement

# Shift hold. The chains run from flop to flop with no logic between, so
# only the fast corner's hold binds. Setup at the shift period is loose.
set ::SIGNOFF_MODE shift
source $::env(POST_CTS_SDC)
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
report_worst_slack -min -digits 3

# Test controls. Case analysis holds scan_en and test_mode in both modes,
# so their nets carry no slew there and no repair sees them; sign-off still
# holds their pins to the transition limit. They are repaired with the
# holds lifted, and 20 % to spare for the scaled parasitics of sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# back to func, which the step writes out
set ::SIGNOFF_MODE func
source $::env(POST_CTS_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_placement -verbose
