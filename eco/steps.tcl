# ============================================================================
# steps.tcl : steps that every timing ECO round shares
# ============================================================================

# Slack and failing ends at both corners, and the cell count
proc report_eco_timing {label} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner [sta::find_corner $corner]]
    set hold [sta::worst_slack -min -corner [sta::find_corner $corner]]
    puts [format "eco: %-6s %-4s setup %7.3f ns  hold %7.3f ns" $label $corner $setup $hold]
  }
  puts [format "eco: %-6s setup tns %.3f ns, %d setup ends failing" $label \
    [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}

# New and resized cells are legalized with every other cell locked in place,
# so that no unchanged cell moves. The wires of every net on a changed or
# moved cell are removed, to be routed again.
proc place_changed_cells {start_masters} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    } elseif {![dict exists $start_masters $name]} {
      dict set changed $name added
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before {}
  dict for {name kind} $changed {
    dict set before $name [[$block findInst $name] getLocation]
  }

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  set moved 0
  dict for {name kind} $changed {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $before $name]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed [dict size [dict filter $start_masters script {name master} {
    expr {[$block findInst $name] eq "NULL"}
  }]]
  set added [llength [dict keys [dict filter $changed value added]]]
  set resized [llength [dict keys [dict filter $changed value resized]]]
  puts "eco: $added cells added, $resized resized, $removed removed, $moved of them moved in legalizing"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"
  set ::eco_changed $changed
}

# Detailed routing of the nets without wires, as the flow routes, and the
# antenna repair it would make
proc route_changed_nets {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
  if {[check_antennas]} {
    utl::error FLW 51 "eco: antenna violations left after $rounds repairs"
  }
  if {![design_is_routed]} {
    utl::error FLW 52 "eco: the design has unrouted nets"
  }
}

# Filler cells and metal fill, as the flow lays them
proc fill_after_eco {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  draw_metal_fill $::env(METAL_FILL_RULES) $::env(METAL_FILL_CLOCK_SPACE)
}

# The round's own extraction, scaled per corner as sign-off scales it, the
# timing on it, and the database, constraints, parasitics and list of
# changes for the next round
proc write_eco_round {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    exec python3 $::env(ECO_CORNER_SPEF) $::env(RESULTS_DIR)/$name.spef $corner \
      $::env(RESULTS_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
  report_eco_timing after
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$name.sdc
  write_verilog $::env(RESULTS_DIR)/$name.v
  set table [open $::env(RESULTS_DIR)/$name.changes w]
  dict for {cell kind} $::eco_changed {
    puts $table "$kind $cell [[[[ord::get_db_block] findInst $cell] getMaster] getName]"
  }
  close $table
}

# Setup slack of every end within the limit of failing, for the comparison
# of a round's neighbours before and after
proc endpoint_slacks {limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
      -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# What the round took from the ends that it did not aim at, those that met
# the margin before
proc report_neighbour_loss {before after margin} {
  set losses {}
  dict for {end slack} $before {
    if {$slack < $margin || ![dict exists $after $end]} {
      continue
    }
    lappend losses [expr {$slack - [dict get $after $end]}]
  }
  if {[llength $losses] == 0} {
    utl::error FLW 53 "eco: no end to compare before and after"
  }
  set losses [lsort -real -decreasing $losses]
  set mean [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}]
  puts [format "eco: neighbours %d ends, loss worst %.3f ns, 99th %.3f ns, mean %.4f ns" [llength $losses] \
    [lindex $losses 0] [lindex $losses [expr {[llength $losses] / 100}]] $mean]
}
