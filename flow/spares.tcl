# ============================================================================
# spares.tcl : spare cell groups spread over the core
# ============================================================================

# Groups are laid on the final rows before the power grid, so that the
# grid, the placer and the tree see them as fixed cells. Each group sits in
# one row. The groups are chosen farthest point first, until every sampled
# point of every row lies within SPARE_RADIUS of a group's centre.
set spare_radius [expr {$::env(SPARE_RADIUS) + 0.0}]
set spare_sample 20.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Group contents
# ============================================================================

set group_cells {
  dff    sg13g2_sdfrbp_1
  nand2  sg13g2_nand2_2
  nor2   sg13g2_nor2_2
  and2   sg13g2_and2_2
  or2    sg13g2_or2_2
  aoi21  sg13g2_a21oi_2
  oai21  sg13g2_o21ai_1
  mux2   sg13g2_mux2_2
  inv    sg13g2_inv_2
  buf    sg13g2_buf_2
  tie    sg13g2_tielo
  tie    sg13g2_tielo
  tie    sg13g2_tielo
}
set tie_fanout 8

set group_width 0
foreach {kind master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 30 "spares: no cell $master_name"
  }
  incr group_width [$master getWidth]
}

# ============================================================================
# Nets the spare flops join
# ============================================================================

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 31 "spares: no net on port $name"
  }
  return [$bterm getNet]
}

set clock_net [port_net $block clk_core]
set scan_enable_net [port_net $block scan_en]

# The core reset is taken at the root of its buffer tree, ahead of the
# buffers that synthesis put in, from a register of the input unit.
set reference ""
foreach inst [$block getInsts] {
  if {[string match {u_stream_in.state\\\[0\\\]*} [$inst getName]]} {
    set reference $inst
    break
  }
}
if {$reference eq ""} {
  utl::error FLW 32 "spares: no register u_stream_in.state\[0\] to take the core reset from"
}
set reset_net [[$reference findITerm RESET_B] getNet]
for {set depth 0} {$depth < 32} {incr depth} {
  set driver [$reset_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set reset_net [[[$driver getInst] findITerm A] getNet]
}
puts "spares: core reset root [$reset_net getName]"

# ============================================================================
# Anchors and coverage samples
# ============================================================================

# Soft blockages keep the placer's cells out, not fixed ones.
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_is_free {x0 y0 x1 y1 blocked} {
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Every fourth row is sampled and offered, which is 15 um apart. Row
# points under a hard blockage hold no cell and need no group.
set step [expr {round($spare_sample * $dbu)}]
set samples {}
set anchors {}
set row_index 0
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [[$row getBBox] xMin] $row]
}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  set row [lindex $item 2]
  if {[incr row_index] % 4 != 1} {
    continue
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    if {[span_is_free $x $y0 [expr {$x + 1}] $y1 $blocked]} {
      lappend samples [list [expr {$x / double($dbu)}] $y]
    }
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set end [expr {$start + $group_width}]
    if {$end <= [$box xMax] && [span_is_free $start $y0 $end $y1 $blocked]} {
      lappend anchors [list $start $row [expr {($start + $end) / 2.0 / $dbu}] $y]
    }
  }
}
if {[llength $anchors] == 0} {
  utl::error FLW 33 "spares: no row has room for a group"
}

# ============================================================================
# Group places
# ============================================================================

proc nearest_anchor {x y anchors taken} {
  set best -1
  set best_distance 1e18
  set index 0
  foreach anchor $anchors {
    if {![dict exists $taken $index]} {
      set d [expr {hypot([lindex $anchor 2] - $x, [lindex $anchor 3] - $y)}]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    incr index
  }
  return $best
}

# no other group within two group widths in the same row
proc take_group {anchor anchors taken group_width dbu} {
  lassign $anchor start row center_x center_y
  set position 0
  foreach other $anchors {
    if {abs([lindex $other 3] - $center_y) < 8.0
        && abs([lindex $other 2] - $center_x) < 2.0 * $group_width / $dbu} {
      dict set taken $position 1
    }
    incr position
  }
  return $taken
}

# A hexagonal lattice whose pitch covers the radius comes first, each point
# moved to the nearest free anchor within half the radius.
set groups {}
set taken {}
set core [$block getCoreArea]
set pitch [expr {$spare_radius * sqrt(3.0)}]
set lattice_rows [expr {int(([$core yMax] - [$core yMin]) / $dbu / ($pitch * sqrt(3.0) / 2.0)) + 1}]
set lattice_columns [expr {int(([$core xMax] - [$core xMin]) / $dbu / $pitch) + 2}]
for {set j 0} {$j < $lattice_rows} {incr j} {
  set y [expr {[$core yMin] / double($dbu) + ($j + 0.5) * $pitch * sqrt(3.0) / 2.0}]
  for {set i 0} {$i < $lattice_columns} {incr i} {
    set x [expr {[$core xMin] / double($dbu) + ($i + ($j % 2 ? 0.0 : 0.5)) * $pitch}]
    set index [nearest_anchor $x $y $anchors $taken]
    if {$index < 0} {
      continue
    }
    set anchor [lindex $anchors $index]
    if {hypot([lindex $anchor 2] - $x, [lindex $anchor 3] - $y) > 0.5 * $spare_radius} {
      continue
    }
    lappend groups $anchor
    set taken [take_group $anchor $anchors $taken $group_width $dbu]
  }
}
set lattice_groups [llength $groups]

# Then the farthest sample gets a group at its nearest free anchor, until
# every sample is covered. A sample with no free anchor within the radius
# is out of reach and is counted, not covered.
set count [llength $samples]
set distance {}
foreach sample $samples {
  set d 1e9
  foreach anchor $groups {
    set d [expr {min($d, hypot([lindex $sample 0] - [lindex $anchor 2], [lindex $sample 1] - [lindex $anchor 3]))}]
  }
  lappend distance $d
}
set out_of_reach {}
while 1 {
  set worst_distance 0.0
  foreach sample $samples d $distance {
    if {$d > $worst_distance && ![dict exists $out_of_reach $sample]} {
      set worst_distance $d
      set target $sample
    }
  }
  if {$worst_distance <= $spare_radius} {
    break
  }
  lassign $target target_x target_y
  set index [nearest_anchor $target_x $target_y $anchors $taken]
  if {$index < 0} {
    utl::error FLW 34 "spares: no anchor left, [llength $groups] groups, worst distance $worst_distance um"
  }
  set anchor [lindex $anchors $index]
  lassign $anchor start row center_x center_y
  if {hypot($center_x - $target_x, $center_y - $target_y) > $spare_radius} {
    dict set out_of_reach $target 1
    continue
  }
  lappend groups $anchor
  set taken [take_group $anchor $anchors $taken $group_width $dbu]
  set new_distance {}
  foreach sample $samples old $distance {
    lappend new_distance [expr {min($old, hypot([lindex $sample 0] - $center_x, [lindex $sample 1] - $center_y))}]
  }
  set distance $new_distance
}

# ============================================================================
# Cells and connections
# ============================================================================

set cells 0
set area 0
set number 0
foreach anchor [lsort -real -index 3 [lsort -real -index 2 $groups]] {
  lassign $anchor start row
  set prefix [format "spare_g%02d" $number]
  set orient [$row getOrient]
  set y [[$row getBBox] yMin]
  set x $start
  set kinds {}
  set ties {}
  set inputs {}
  set untouched {}
  foreach {kind master_name} $group_cells {
    set master [$db findMaster $master_name]
    set index [llength [lsearch -all $kinds $kind]]
    lappend kinds $kind
    set name [expr {$kind in {dff} ? "${prefix}_$kind" : "${prefix}_${kind}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]

    if {$kind eq "tie"} {
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [$inst findITerm L_LO] connect $net
      lappend ties $net
      lappend untouched $inst
      continue
    }
    if {$kind eq "dff"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $reset_net
      [$inst findITerm SCE] connect $scan_enable_net
      set q_net [odb::dbNet_create $block ${prefix}_q]
      [$inst findITerm Q] connect $q_net
      [$inst findITerm SCD] connect $q_net
      lappend inputs [$inst findITerm D]
      continue
    }
    lappend untouched $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  # inputs to the group's ties, at most eight on each
  if {[llength $inputs] > $tie_fanout * [llength $ties]} {
    utl::error FLW 35 "spares: $prefix has [llength $inputs] inputs for [llength $ties] ties"
  }
  set position 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$position / $tie_fanout}]]
    incr position
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  incr number
}

puts "spares: $lattice_groups groups on the lattice, [expr {$number - $lattice_groups}] added"
puts [format "spares: %d groups, %d cells, %.1f um2, worst row distance %.1f um, %d of %d samples out of reach" \
  $number $cells [expr {$area / double($dbu) / $dbu}] $worst_distance [dict size $out_of_reach] $count]
foreach sample [dict keys $out_of_reach] {
  puts "spares: out of reach at $sample um"
}
