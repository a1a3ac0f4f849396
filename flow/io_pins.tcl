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

# The frame buffers stand flush with the east edge, so a pin beside one of
# them can only be reached along the 20 um margin, which overflowed. The
# stream output takes the band above the upper buffer and the other east
# ports the channel between the buffers, 10 um clear of them, with the
# buffers placed as in macros.tcl.
set row 3.78
set lower_buffer_top [expr {round((191.34 + 160.0) / $row) * $row + 136.97}]
set upper_buffer_y   [expr {round(($lower_buffer_top + 160.0) / $row) * $row}]
set core_y [expr {[$core yMin] / double($dbu)}]
set east_low  [expr {$core_y + $lower_buffer_top + 10.0}]
set east_high [expr {$core_y + $upper_buffer_y - 10.0}]
set stream_low [expr {$core_y + $upper_buffer_y + 136.97 + 10.0}]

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
set stream_ports [ports_matching $block {m_axis_*}]
set channel_ports [lmap name $east_ports {
  if {$name in $stream_ports} continue
  set name
}]
set_io_pin_constraint -pin_names $stream_ports -region right:$stream_low-$band_high
set_io_pin_constraint -pin_names $channel_ports -region right:$east_low-$east_high
puts "io_pins: [llength $west_ports] ports west from $band_low to $band_high um,\
  [llength $stream_ports] east from $stream_low to $band_high um,\
  [llength $channel_ports] east from $east_low to $east_high um"
