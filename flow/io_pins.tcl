# ============================================================================
# io_pins.tcl : port edges for the pin placer
# ============================================================================

# Data enters on the west edge and leaves on the east edge. Pins keep to the
# middle band, clear of the macro rows and their keep-outs along both edges.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set band_low  [expr {[$core yMin] / double($dbu) + 191.34 + 40.0 + 10.0}]
set band_high [expr {[$core yMax] / double($dbu) - 191.34 - 40.0 - 10.0}]

set west_patterns {s_axis_* clk_core core_rst_n scan_en test_mode {scan_in\[[0-6]\]}}
set east_patterns {m_axis_* clk_link link_rst_n {scan_out\[[0-7]\]} {scan_in\[7\]}}

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set west_ports [ports_matching $block $west_patterns]
set east_ports [ports_matching $block $east_patterns]

# Every signal port must have an edge.
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set placed_ports [expr {[llength $west_ports] + [llength $east_ports]}]
if {$placed_ports != $signal_ports} {
  utl::error FLW 1 "io_pins: $placed_ports of $signal_ports ports have an edge"
}

set_io_pin_constraint -pin_names $west_ports -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east_ports -region right:$band_low-$band_high
puts "io_pins: [llength $west_ports] ports west, [llength $east_ports] east, from $band_low to $band_high um"
