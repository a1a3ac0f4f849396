# ============================================================================
# clock_report.tcl : clock skew and insertion delay at one corner
# ============================================================================

# One corner a session, as sign-off times it, so that no latency mixes
# corners. The SPEF comes from extraction of the routed database.
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# late latency of the rising edge at every register and SRAM clock pin
set table [open $::env(CLOCK_TABLE) a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set macro_late {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    # a two-port SRAM is a register of both clocks, one pin each
    if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      lappend macro_late $arrival
      continue
    }
    lappend late $arrival
  }
  if {![llength $late]} {
    utl::error FLW 10 "clock_report: $name reaches no register"
  }

  # Skew as the timer reports it, without the clock uncertainty. It counts
  # the enable checks of the clock gates, which the tree serves early.
  with_output_to_variable text {report_clock_skew -setup -clocks $clock -digits 4}
  set local 0.0
  set terms 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+(source latency|target latency|CRPR)} $line -> value]} {
      set local [expr {$local + $value}]
      incr terms
    }
  }
  if {$terms < 2} {
    utl::error FLW 11 "clock_report: no skew read for $name from:\n$text"
  }

  set macro_offset [expr {[llength $macro_late] ? [format %.3f [expr {[mean $macro_late] - [mean $late]}]] : "-"}]
  puts $table [format "%-8s %-9s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %6d %9s" \
    $::env(CLOCK_CORNER) $name [llength $late] \
    [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {abs($local)}] [llength $macro_late] $macro_offset]
}
close $table
