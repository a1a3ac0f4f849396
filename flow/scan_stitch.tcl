# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Seven chains run on clk_core from scan_in[0..6] on the west edge to
# scan_out[0..6] on the east edge, and chain 7 runs on clk_link. Each
# clk_core chain takes one horizontal band of the core and walks it from
# west to east in columns, so that its wires stay short.
set core_chains 7
set column_width 25.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Clock and synchronizer tracing
# ============================================================================

# Walks back from a net through buffers, inverters and clock gates to the
# port that drives it.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *lgcp* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv|dlygate)} $master_name]} {
      set input "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set net [$input getNet]
    } else {
      return "inst:[$inst getName]"
    }
  }
  return ""
}

set scan_flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    dict set clock_of $inst [source_port [[$inst findITerm CLK] getNet]]
  }
}

# A synchronizer's first stage samples a flop of the other clock, or an
# asynchronous reset port. No chain may end on one.
proc is_first_stage {inst clock_of} {
  set origin [source_port [[$inst findITerm D] getNet]]
  if {[string match *rst_n $origin]} {
    return 1
  }
  if {[string match inst:* $origin]} {
    set block [$inst getBlock]
    set driver [$block findInst [string range $origin 5 end]]
    if {[dict exists $clock_of $driver]} {
      return [expr {[dict get $clock_of $driver] ne [dict get $clock_of $inst]}]
    }
  }
  return 0
}

# ============================================================================
# Chain membership and order
# ============================================================================

set core_flops {}
set link_flops {}
foreach inst $scan_flops {
  switch -- [dict get $clock_of $inst] {
    clk_core { lappend core_flops $inst }
    clk_link { lappend link_flops $inst }
    default {
      utl::error FLW 10 "scan_stitch: [$inst getName] has no clock from a port ([dict get $clock_of $inst])"
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops west to east by column, up one column and down the next.
proc serpentine {flops column} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set by_height {}
foreach inst $core_flops {
  lappend by_height [list [lindex [center $inst] 1] $inst]
}
set by_height [lsort -integer -index 0 $by_height]

set chains {}
set count [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set members {}
  foreach item [lrange $by_height $first $last] {
    lappend members [lindex $item 1]
  }
  lappend chains [serpentine $members [expr {round($column_width * $dbu)}]]
}
lappend chains [serpentine $link_flops [expr {round($column_width * $dbu)}]]

# A chain that would end on a synchronizer's first stage ends instead on
# the last flop before it that is not one.
proc fix_end {flops clock_of} {
  for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $flops $position]
    if {![is_first_stage $inst $clock_of]} {
      return [concat [lreplace $flops $position $position] [list $inst]]
    }
  }
  return $flops
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie driver is cut off the port and
# removed with any buffers that then drive nothing.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 11 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set chain_index 0
foreach flops $chains {
  if {[llength $flops] == 0} {
    utl::error FLW 12 "scan_stitch: chain $chain_index has no flops"
  }
  set flops [fix_end $flops $clock_of]
  if {[is_first_stage [lindex $flops end] $clock_of]} {
    utl::error FLW 13 "scan_stitch: chain $chain_index can only end on a synchronizer"
  }

  set previous [port_net $block "scan_in\[$chain_index\]"]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $block $inst]
  }

  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL"} {
    remove_dead_driver $tied
  }
  $out_port connect $previous

  puts [format "scan_stitch: chain %d on %s, %d flops, ends on %s" $chain_index \
    [dict get $clock_of [lindex $flops 0]] [llength $flops] [[lindex $flops end] getName]]
  incr chain_index
}
