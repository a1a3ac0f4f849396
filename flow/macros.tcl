# ============================================================================
# macros.tcl : SRAM placement, orientation and keep-outs
# ============================================================================

# Each macro is found by the instance name of its wrapper. Orientation R0
# has the pins on the south edge and MX on the north edge. Positions follow
# the core: the edge rows spread their gaps evenly, the spectrum cluster
# hangs under u_win_ram and sits centred in the middle band, and the frame
# buffers stand 40 um clear of the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set site 0.48
set row 3.78

proc on_site {value} { return [expr {floor($value / $::site + 1e-6) * $::site}] }
proc on_row {value} { return [expr {round($value / $::row) * $::row}] }

# edge rows, west to east
set row_macros {
  north R0 {u_pcm_ram0 416.64 u_pitch_ram0 236.80 u_win_ram 784.48 u_ctx_ram 784.48}
  south MX {u_pcm_ram1 416.64 u_pitch_ram1 236.80 u_freq_ram 784.48 u_bits_ram 784.48}
}
set macro_height 191.34
set macro_plan {}
foreach {edge orient members} $row_macros {
  set total 0.0
  foreach {wrapper macro_width} $members {
    set total [expr {$total + $macro_width}]
  }
  set gap [on_site [expr {($width - $total) / 3.0}]]
  set y [expr {$edge eq "north" ? floor(($height - $macro_height) / $row) * $row : 0.0}]
  set x 0.0
  set index 0
  foreach {wrapper macro_width} $members {
    if {$index == 3} {
      set x [on_site [expr {$width - $macro_width}]]
    }
    lappend macro_plan $wrapper $orient $x $y
    set x [expr {$x + $macro_width + $gap}]
    incr index
  }
}

# spectrum cluster: its 120 um vertical channel starts a fifth of the way
# into u_win_ram, and the pairs face the lane region, 360 um between their
# pin edges. The lane array and the crossbar are placed there, in reach of
# all four banks.
set win_x [lindex $macro_plan [expr {[lsearch -exact $macro_plan u_win_ram] + 2}]]
set bank_width 596.48
set bank_height 118.78
set channel_x [on_site [expr {$win_x + 784.48 / 5.0}]]
set cluster_x [on_site [expr {$channel_x - $bank_width}]]
set right_x [on_site [expr {$channel_x + 120.48}]]
set lane_region 360.0
set upper_y [on_row [expr {$height / 2.0 + $lane_region / 2.0}]]
set lower_y [on_row [expr {$height / 2.0 - $lane_region / 2.0 - $bank_height}]]
lappend macro_plan u_spec_ram0 R0 $cluster_x $upper_y u_spec_ram1 R0 $right_x $upper_y
lappend macro_plan u_spec_ram2 MX $cluster_x $lower_y u_spec_ram3 MX $right_x $lower_y

# frame buffers face each other across 160 um, u_qspec_ram back to back above
# The buffers stand 40 um clear of the east edge. The routes from their read
# registers to the stream output pass round the east end of u_fbuf_ram0.
set buffer_room 40.0
set buffer_x [on_site [expr {$width - 702.83 - $buffer_room}]]
set lower_buffer_y [on_row [expr {$macro_height + 160.0}]]
set upper_buffer_y [on_row [expr {$lower_buffer_y + 136.97 + 160.0}]]
set qspec_y [on_row [expr {$upper_buffer_y + 136.97 + 40.0}]]
set qspec_x [on_site [expr {$width - 784.48 / 2.0 - 416.64 / 2.0}]]
lappend macro_plan u_fbuf_ram1 MX $buffer_x $lower_buffer_y u_fbuf_ram0 R0 $buffer_x $upper_buffer_y
lappend macro_plan u_qspec_ram MX $qspec_x $qspec_y

set pin_side_halo 40.0
set other_halo    20.0

# macros by wrapper name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}

proc find_macro {macros wrapper} {
  set found {}
  dict for {name inst} $macros {
    if {[regexp "^\\\\?${wrapper}\[./\]" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "macros: $wrapper matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set placed 0
foreach {wrapper orient x y} $macro_plan {
  set inst [find_macro $macros $wrapper]
  set name [$inst getName]
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # keep-out, wider on the pin side for the routes into the pins
  set box [$inst getBBox]
  set left   $other_halo
  set right  $other_halo
  set bottom [expr {$orient eq "R0" ? $pin_side_halo : $other_halo}]
  set top    [expr {$orient eq "MX" ? $pin_side_halo : $other_halo}]
  set x1 [expr {max([$box xMin] - round($left * $dbu), [$core xMin])}]
  set y1 [expr {max([$box yMin] - round($bottom * $dbu), [$core yMin])}]
  set x2 [expr {min([$box xMax] + round($right * $dbu), [$core xMax])}]
  set y2 [expr {min([$box yMax] + round($top * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  incr placed
}

# The vertical channel between the bank pairs carries the routes between
# the lane region and the north row, and cells in it took the tracks that
# those routes need. Soft blockages keep the placer out of it between the
# upper banks up to the north row's keep-out, where the coefficient bus
# from u_win_ram comes down, and between the lower banks. The lane region
# between the pairs stays open.
set channel_top [expr {floor(($height - $macro_height) / $row) * $row - $pin_side_halo}]
foreach {bottom top} [list $upper_y $channel_top $lower_y [expr {$lower_y + $bank_height}]] {
  set channel [odb::dbBlockage_create $block \
    [expr {round(($core_x + $channel_x) * $dbu)}] [expr {round(($core_y + $bottom) * $dbu)}] \
    [expr {round(($core_x + $right_x) * $dbu)}] [expr {round(($core_y + $top) * $dbu)}]]
  $channel setSoft
}

if {$placed != [dict size $macros]} {
  utl::error FLW 3 "macros: $placed of [dict size $macros] macros placed"
}
puts "macros: $placed placed with keep-outs of $pin_side_halo um (pin side) and $other_halo um"
