# ============================================================================
# ir_drop.tcl : static supply drop against its limit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)

# Activity of 0.1 on every net stands in for the workload until its
# activity file is read. The grid is fed on all TopMetal1 straps, the
# block's supply pins.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power -corner slow

set supply 1.08
set limit_pct 2.0
set failures {}
foreach net {VDD VSS} {
  set voltages $::env(OBJECTS_DIR)/ir_$net.csv
  analyze_power_grid -net $net -corner slow -voltage_file $voltages

  # worst node from the voltage file
  set worst 0.0
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  set drop_pct [expr {100.0 * $worst / $supply}]
  puts [format "ir_drop: %s worst drop %.2f mV, %.2f %% of %.2f V" $net [expr {1000 * $worst}] $drop_pct $supply]
  if {$drop_pct > $limit_pct} {
    lappend failures $net
  }
}
if {[llength $failures] > 0} {
  utl::error FLW 30 "ir_drop: [join $failures { and }] above $limit_pct %"
}
