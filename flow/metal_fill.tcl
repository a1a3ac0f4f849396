# ============================================================================
# metal_fill.tcl : metal fill kept clear of the clock nets
# ============================================================================

# Needs a loaded, routed database with its constraints read, so that the
# timer knows the clocks: draw_metal_fill RULES CLOCK_SPACE_UM, and
# remove_metal_fill before an edit.

proc remove_metal_fill {} {
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
}

proc draw_metal_fill {rules clock_space} {
  set start [clock milliseconds]
  remove_metal_fill
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  # Fill spacing to wires by layer
  set file [open $rules]
  set text [read $file]
  close $file
  set margins [dict create]
  foreach {-> name space} [regexp -all -inline \
      {"name":\s*"(\w+)"[^\}]*?"space_to_non_fill":\s*([0-9.]+)} $text] {
    dict set margins [$tech findLayer $name] [expr {max(0, round(($clock_space - $space) * $dbu))}]
  }

  # Keep-out layers of a clock wire
  # A clock wire keeps fill at the clock space on its own layer. On the
  # layers above and below, fill keeps its usual space from the wire's
  # footprint, because fill right over and under the clock wires delayed
  # the tree more than fill beside them.
  set reach [dict create]
  dict for {layer margin} $margins {
    dict lappend reach $layer $layer $margin
    set level [$layer getRoutingLevel]
    foreach other [list [expr {$level - 1}] [expr {$level + 1}]] {
      set neighbour [$tech findRoutingLayer $other]
      if {[dict exists $margins $neighbour]} {
        dict lappend reach $layer $neighbour 0
      }
    }
  }

  # Keep-out around clock wires
  # density_fill skips obstructions, so the keep-out is drawn as special
  # wires of a net of its own, which is deleted once the fill is drawn.
  set keepout [odb::dbNet_create $block metal_fill_keepout]
  set swire [odb::dbSWire_create $keepout ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set clock_nets [sta::find_all_clk_nets]
  foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {![dict exists $reach $layer]} {
          continue
        }
        foreach {target margin} [dict get $reach $layer] {
          odb::dbSBox_create $swire $target \
            [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
            [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
        }
      }
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape

  density_fill -rules $rules
  odb::dbNet_destroy $keepout

  # Fill area by layer
  set areas [dict create]
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    set name [[$fill getTechLayer] getName]
    dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0.0) \
                                + double([$rect dx]) * [$rect dy]}]
  }
  set die [$block getDieArea]
  puts "metal_fill: [llength $clock_nets] clock nets kept $clock_space um clear,\
    [expr {[clock milliseconds] - $start}] ms"
  dict for {name area} $areas {
    puts [format "metal_fill: %-10s %5.2f %% of the die" $name [expr {100.0 * $area / [$die area]}]]
  }
}
