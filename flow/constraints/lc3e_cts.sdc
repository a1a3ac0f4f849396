# ============================================================================
# lc3e_cts.sdc : constraints after the clock tree
# ============================================================================

# Port budgets then count from the mean arrival of each clock at its
# registers, and sign-off reads the main file the same way.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] lc3e.sdc]
