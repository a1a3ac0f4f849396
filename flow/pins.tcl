# ============================================================================
# pins.tcl : signal pins by interface, in bus order
# ============================================================================

# Runs after the macros are placed, because the pin bands follow them. Each
# interface forms one group of pins in index order, with its clock and reset
# at the south end, so that the chip can route each bus as one ribbon. The
# pins are placed here and the pin placer finds them all fixed.
# The flow sources this inside a proc, so what the procs share is global.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set die [$block getDieArea]
set pitch 1.68
set clearance 10.0
set group_gap 20.0

proc microns {value} { return [expr {$value / double($::dbu)}] }

# Macros by wrapper name
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^\\?(u_[a-z_]+[0-9]*)[./]} [$inst getName] -> wrapper]} {
    dict set ::macro_boxes $wrapper [$inst getBBox]
  }
}

proc macro_edge {wrapper side} {
  if {![dict exists $::macro_boxes $wrapper]} {
    utl::error FLW 11 "pins: no macro for $wrapper"
  }
  set box [dict get $::macro_boxes $wrapper]
  return [microns [$box $side]]
}

# ============================================================================
# Bands
# ============================================================================

# West: the middle band between the keep-outs of the two PCM memories,
# which stand in the west corners of the macro rows.
set west_low  [expr {[macro_edge u_pcm_ram1 yMax] + 40.0 + $clearance}]
set west_high [expr {[macro_edge u_pcm_ram0 yMin] - 40.0 - $clearance}]

# East: the stream output above the upper frame buffer, the scan pins in the
# channel between the two buffers.
set stream_low  [expr {[macro_edge u_fbuf_ram0 yMax] + 20.0 + $clearance}]
set stream_high [expr {[macro_edge u_ctx_ram yMin] - 40.0 - $clearance}]
set channel_low  [expr {[macro_edge u_fbuf_ram1 yMax] + 40.0 + $clearance}]
set channel_high [expr {[macro_edge u_fbuf_ram0 yMin] - 40.0 - $clearance}]

# ============================================================================
# Groups
# ============================================================================

proc bus {name} {
  set width 0
  while {[$::block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  if {$width == 0} {
    utl::error FLW 12 "pins: no bus $name"
  }
  set names {}
  for {set index 0} {$index < $width} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

set stream_in [list core_rst_n clk_core s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast \
  {*}[bus s_axis_tdata]]
set scan_west [list scan_en test_mode {*}[lrange [bus scan_in] 0 6]]
set stream_out [list link_rst_n clk_link m_axis_tready m_axis_tvalid m_axis_tuser m_axis_tlast \
  {*}[bus m_axis_tkeep] {*}[bus m_axis_tdata]]
set scan_east [list [lindex [bus scan_in] 7] {*}[bus scan_out]]

# The stream input takes the band's middle, which is also the clock's entry
# point, and the scan pins the middle of the band's lower half. The stream
# output starts right above the upper frame buffer, round whose east end
# its data comes from the read ports.
set west_middle [expr {($west_low + $west_high) / 2.0}]
set stream_in_low [expr {$west_middle - $pitch}]
set scan_west_high [expr {$stream_in_low - $group_gap}]
set scan_west_middle [expr {($west_low + $scan_west_high) / 2.0}]
set groups [list \
  west $stream_in       $stream_in_low \
  west $scan_west       [expr {$scan_west_middle - ([llength $scan_west] - 1) * $pitch / 2.0}] \
  east $stream_out      $stream_low \
  east $scan_east       [expr {($channel_low + $channel_high) / 2.0 - ([llength $scan_east] - 1) * $pitch / 2.0}]]

# ============================================================================
# Placement
# ============================================================================

set west_x [expr {[microns [$die xMin]] + 0.36}]
set east_x [expr {[microns [$die xMax]] - 0.36}]
set placed {}
foreach {edge names low} $groups {
  set high [expr {$low + ([llength $names] - 1) * $pitch}]
  if {$edge eq "west"} {
    set x $west_x
    set band [list $west_low $west_high]
  } elseif {$names eq $stream_out} {
    set x $east_x
    set band [list $stream_low $stream_high]
  } else {
    set x $east_x
    set band [list $channel_low $channel_high]
  }
  if {$low < [lindex $band 0] || $high > [lindex $band 1]} {
    utl::error FLW 13 "pins: [lindex $names end] group from $low to $high um leaves its band $band"
  }
  set y $low
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 14 "pins: no port $name"
    }
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.72 0.20} \
      -force_to_die_boundary
    lappend placed $name
    set y [expr {$y + $pitch}]
  }
  puts [format "pins: %-4s %2d pins from %s to %s, %8.2f to %8.2f um" $edge [llength $names] \
    [lindex $names 0] [lindex $names end] $low $high]
}

# Every signal port has exactly one place.
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $placed] ne [lsort $signal_ports] || [llength [lsort -unique $placed]] != [llength $placed]} {
  utl::error FLW 15 "pins: [llength $placed] pins placed for [llength $signal_ports] signal ports"
}
