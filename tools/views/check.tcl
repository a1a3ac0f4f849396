# ============================================================================
# check.tcl : read back the abstract and one timing model
# ============================================================================

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)

# ============================================================================
# Abstract
# ============================================================================

set master [[ord::get_db] findMaster lc3e]
if {$master eq "NULL"} {
  error "views-check: $::env(CHECK_LEF) holds no lc3e macro"
}
set lef_pins [lmap term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]

# ============================================================================
# Top around the model
# ============================================================================

# The ports come from the netlist view, so that a model and a netlist that
# disagree fail the link.
set ports {}
set netlist [open $::env(CHECK_NETLIST)]
set inside 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^module lc3e\M} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {$inside && [regexp {^\s*(wire|endmodule|\w+\s+\S+\s*\()} $line]} {
    break
  }
}
close $netlist
if {![llength $ports]} {
  error "views-check: no ports of lc3e in $::env(CHECK_NETLIST)"
}

set top_file $::env(CHECK_TOP)
set top [open $top_file w]
puts $top "module lc3e_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $top "  $direction $range $name;"
}
puts $top "  lc3e u_lc3e ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $top "endmodule"
close $top

read_verilog $top_file
link_design lc3e_top

# Every LEF pin must be a pin of the model, and the reverse.
set lib_pins [lmap pin [get_pins u_lc3e/*] {get_property $pin lib_pin_name}]
set lef_only [lmap name $lef_pins {if {$name in $lib_pins} continue; set name}]
set lib_only [lmap name $lib_pins {if {$name in $lef_pins} continue; set name}]
if {[llength $lef_only] || [llength $lib_only]} {
  error "views-check: pins only in the LEF: $lef_only, only in the model: $lib_only"
}
puts "views-check: [llength $lib_pins] pins in both the LEF and the model"

# ============================================================================
# Clocks and port delays
# ============================================================================

create_clock -name clk_core -period $::env(CHECK_PERIOD) [get_ports clk_core]
create_clock -name clk_link -period 31.25 [get_ports clk_link]

# The stream out, its reset and scan chain 7 are on clk_link.
set clock_ports [get_ports {clk_core clk_link}]
set link_inputs [get_ports {m_axis_tready link_rst_n scan_in[7]}]
set link_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser m_axis_tlast m_axis_tvalid scan_out[7]}]
set core_inputs [lmap port [all_inputs] {
  if {$port in $clock_ports || $port in $link_inputs} continue
  set port
}]
set core_outputs [lmap port [all_outputs] {
  if {$port in $link_outputs} continue
  set port
}]
set_input_delay 1.0 -clock clk_core $core_inputs
set_input_delay 1.0 -clock clk_link $link_inputs
set_output_delay 1.0 -clock clk_core $core_outputs
set_output_delay 1.0 -clock clk_link $link_outputs
set_load 0.020 [all_outputs]

# ============================================================================
# Timing
# ============================================================================

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

set paths [find_timing_paths -path_delay max -group_path_count 100]
if {![llength $paths]} {
  error "views-check: no path through the model"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach {side slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "views-check: $side slack $slack is not finite"
  }
}
puts [format "views-check: %s paths %d setup %.3f ns hold %.3f ns" \
  $::env(CHECK_CORNER) [llength $paths] $setup $hold]
