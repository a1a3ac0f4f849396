# ============================================================================
# bank_wires.tcl : wire length of the bank crossbar and read paths
# ============================================================================

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_db $::env(WIRES_ODB)

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

# Half-perimeter of every pin of a net, in microns
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

# Nets that a walk over the cells meets, back from the inputs or forward
# from the outputs of the given registers, up to the next registers
proc cone_nets {registers direction} {
  set nets {}
  set todo {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && (($direction eq "in") == [$iterm isInputSignal])} {
        lappend todo [$iterm getNet]
      }
    }
  }
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      if {$direction eq "in" && [$iterm isOutputSignal]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend todo [$input getNet]
          }
        }
      } elseif {$direction eq "out" && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# The crossbar is the logic from the stages' request registers into the
# banks' request registers, and the read side is the fanout of the banks'
# read registers up to the next registers.
set request_registers {}
set read_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_spec_ram[0-3]\.req_} $name]} {
    lappend request_registers $inst
  } elseif {[regexp {^u_spec_ram[0-3]\.rdata} $name]} {
    lappend read_registers $inst
  }
}
if {[llength $request_registers] == 0 || [llength $read_registers] == 0} {
  utl::error FLW 21 "bank_wires: no bank registers found"
}
set request_nets [cone_nets $request_registers in]
set read_nets [cone_nets $read_registers out]

set table [open $::env(WIRES_TABLE) w]
puts $table [format "%-10s %6s %12s %10s" part nets length_um mean_um]
foreach {part nets} [list request $request_nets read $read_nets] {
  set total 0.0
  dict for {name net} $nets {
    set total [expr {$total + [net_length $net]}]
  }
  set count [dict size $nets]
  puts $table [format "%-10s %6d %12.0f %10.1f" $part $count $total [expr {$total / max($count, 1)}]]
}

# Where the lane array stands against the bank cluster and its lane region,
# the room between the two pairs' pin edges
set region {}
foreach bank {0 1 2 3} {
  set inst [$block findInst "u_spec_ram${bank}.g_256x48.u_macro"]
  if {$inst eq "NULL"} {
    utl::error FLW 22 "bank_wires: no macro for u_spec_ram$bank"
  }
  set box [$inst getBBox]
  dict set region $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set left [tcl::mathfunc::min {*}[lmap {bank box} $region {lindex $box 0}]]
set right [tcl::mathfunc::max {*}[lmap {bank box} $region {lindex $box 2}]]
set bottom [tcl::mathfunc::min {*}[lmap {bank box} $region {lindex $box 3}]]
set top [tcl::mathfunc::max {*}[lmap {bank box} $region {lindex $box 1}]]
set lane_x 0.0
set lane_y 0.0
set lane_count 0
set inside 0
foreach inst [$block getInsts] {
  if {[string match {u_lane_array.*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set lane_x [expr {$lane_x + $x}]
    set lane_y [expr {$lane_y + $y}]
    incr lane_count
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      incr inside
    }
  }
}
puts $table [format "lane array registers %d, %d in the lane region, mean at %.0f %.0f um, lane region centre %.0f %.0f um" \
  $lane_count $inside [expr {$lane_x / $lane_count / $dbu}] [expr {$lane_y / $lane_count / $dbu}] \
  [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
close $table
