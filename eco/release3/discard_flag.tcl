# ============================================================================
# discard_flag.tcl : metal-only change, discard flag in status word 1
# ============================================================================

# Spare cells near the input unit are joined in metal to give status word 1
# its discard flag. No cell is added, moved, resized or removed, the new
# wiring stays on Metal1 to Metal3, and every other net keeps its wiring.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_START_SDC)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::CORE_PERIOD $::env(ECO_PERIOD)
source $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
source $::env(ECO_STEPS)
source $::env(METAL_FILL_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set change_layers {Metal1 Via1 Metal2 Via2 Metal3}

# ============================================================================
# Registers the change reads and writes
# ============================================================================

proc register {name} {
  set pattern [string map {[ \\\\\\[ ] \\\\\\]} $name]*
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 60 "discard_flag: no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 61 "discard_flag: [$inst getName]/$pin has no net"
  }
  return $net
}

set state_registers {}
set word_registers {}
foreach bit {0 1 2} {
  lappend state_registers [register "u_stream_in.state\[$bit\]"]
  lappend word_registers [register "u_stream_in.status_word\[$bit\]"]
}
set bit17_register [register "u_fbuf_ram0.a_req_wdata\[17\]"]

# Every register must be clocked straight from the clock tree, so that its
# D pin is its next value in every cycle.
foreach inst [concat $state_registers $word_registers [list $bit17_register]] {
  set clock [[pin_net $inst CLK] getName]
  if {![string match clknet_* $clock]} {
    utl::error FLW 62 "discard_flag: [$inst getName] is clocked by $clock, not by a leaf of clk_core"
  }
}

set state_d [lmap inst $state_registers {pin_net $inst D}]
set state_q [lmap inst $state_registers {pin_net $inst Q}]
set word_d [lmap inst $word_registers {pin_net $inst D}]
set word_q [lmap inst $word_registers {pin_net $inst Q}]
set bit17_d [pin_net $bit17_register D]

set ends [concat $state_registers $word_registers [list $bit17_register]]

proc report_ends {label insts} {
  foreach inst $insts {
    set pin [get_pins [$inst getName]/D]
    set path [find_timing_paths -path_delay max -to $pin]
    set hold [find_timing_paths -path_delay min -to $pin]
    puts [format "discard_flag: %-6s %-44s setup %7.3f ns  hold %7.3f ns" $label [$inst getName] \
      [get_property $path slack] [get_property $hold slack]]
  }
}

report_eco_timing before
report_ends before $ends

# ============================================================================
# Layer fingerprints
# ============================================================================

# Count and coordinate sum of every wire, via, special wire and fill shape
# by layer, to show which masks the change touched
proc add_shape {prints layer box} {
  set name [$layer getName]
  set key [expr {(([$box xMin] * 31 + [$box yMin] * 37 + [$box xMax] * 41 + [$box yMax] * 43)) % 2305843009213693951}]
  if {[dict exists $prints $name]} {
    lassign [dict get $prints $name] count sum
  } else {
    set count 0
    set sum 0
  }
  dict set prints $name [list [incr count] [expr {($sum + $key) % 2305843009213693951}]]
  return $prints
}

proc via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && $layer ni $layers} {
      lappend layers $layer
    }
  }
  return $layers
}

proc layer_prints {block} {
  set prints [dict create]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach layer [via_layers $via] {
            set prints [add_shape $prints $layer $shape]
          }
        } else {
          set prints [add_shape $prints [$shape getTechLayer] $shape]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach layer [via_layers $via] {
            set prints [add_shape $prints $layer $box]
          }
        } else {
          set prints [add_shape $prints [$box getTechLayer] $box]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set prints [add_shape $prints [$fill getTechLayer] [$fill getRect]]
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $prints
}

proc net_prints {block} {
  set prints [dict create]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set sum 0
    set count 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set sum [expr {($sum + [$shape xMin] * 31 + [$shape yMin] * 37 + [$shape xMax] * 41
                      + [$shape yMax] * 43) % 2305843009213693951}]
      incr count
    }
    dict set prints [$net getName] "$count $sum"
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $prints
}

set prints_before [layer_prints $block]
set nets_before [net_prints $block]
global_route -start_incremental

# ============================================================================
# Spare cells
# ============================================================================

# Each gate takes the free spare of its kind nearest to the registers that
# it reads.
proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set state_point [middle $state_registers]
set word_point [middle $word_registers]
set bit17_point [middle [list $bit17_register]]
set flag_point [middle [concat $state_registers $word_registers]]

set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_(\w+?)(?:_\d+)?$} [$inst getName] -> kind] && $kind ne "tie"} {
    lappend free [list $kind $inst]
  }
}

set used {}
proc take_spare {kind point} {
  global free used
  lassign $point x y
  set best -1
  set best_distance 1e18
  set index 0
  foreach item $free {
    lassign $item item_kind inst
    if {$item_kind eq $kind} {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 63 "discard_flag: no spare $kind left"
  }
  set inst [lindex $free $best 1]
  set free [lreplace $free $best $best]
  dict set used [$inst getName] [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  return $inst
}

# A spare's input leaves its tie net, and a changed pin its old net
set changed_nets {}
set cut_nets {}
proc join_pin {inst pin net} {
  global changed_nets cut_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set changed_nets [$old getName] $old
    dict set cut_nets [$old getName] 1
  }
  $iterm connect $net
  dict set changed_nets [$net getName] $net
}

proc new_net {name} {
  global changed_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set changed_nets $name $net
  return $net
}

proc gate {kind point inputs output} {
  set inst [take_spare $kind $point]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  lassign $output pin net
  join_pin $inst $pin $net
  return $inst
}

# A spare flip-flop's Q already drives the next flop of its chain and may
# run on the upper layers, so the logic reads Q_N, a pin of its own.
proc flop {point inputs} {
  set inst [take_spare dff $point]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  return $inst
}

# ============================================================================
# Logic
# ============================================================================

lassign $state_d state_d0 state_d1 state_d2
lassign $word_d word_d0 word_d1 word_d2

# Register outputs are read from clones of their registers, whose Q_N is a
# pin of its own, because the registers' own outputs may run on Metal4.
set state_n0 [new_net eco_flag_state0_n]
set state_n1 [new_net eco_flag_state1_n]
set state_n2 [new_net eco_flag_state2_n]
flop $state_point [list D $state_d0 Q_N $state_n0]
flop $state_point [list D $state_d1 Q_N $state_n1]
flop $state_point [list D $state_d2 Q_N $state_n2]

# leaving: the state is S_PCM or S_PUSH, registered, so that the flag is
# set in the cycle after S_DISCARD is entered from either
set leaving_next [new_net eco_flag_leaving_next]
set leaving_n [new_net eco_flag_leaving_n]
gate mux2 $state_point [list S $state_n1 A0 $state_n0] [list X $leaving_next]
flop $state_point [list D $leaving_next Q_N $leaving_n]

# set_n: low in S_DISCARD entered from S_PCM or S_PUSH
set state_low_zero [new_net eco_flag_state_low_zero]
set state_not_zero [new_net eco_flag_state_not_zero]
set set_n [new_net eco_flag_set_n]
gate and2 $state_point [list A $state_n0 B $state_n1] [list X $state_low_zero]
gate nand2 $state_point [list A $state_low_zero B $state_n2] [list Y $state_not_zero]
gate or2 $state_point [list A $leaving_n B $state_not_zero] [list X $set_n]

# clear: word count from 1 to 2, the write of status word 1
set word_copy_n [new_net eco_flag_word0_n]
set clear_low [new_net eco_flag_clear_low]
set clear_high_n [new_net eco_flag_clear_high_n]
set clear [new_net eco_flag_clear]
set clear_n [new_net eco_flag_clear_n]
flop $word_point [list D $word_d0 Q_N $word_copy_n]
gate nor2 $word_point [list A $word_d0 B $word_d2] [list Y $clear_low]
gate nand2 $word_point [list A $clear_low B $word_d1] [list Y $clear_high_n]
gate nor2 $word_point [list A $word_copy_n B $clear_high_n] [list Y $clear]
gate or2 $word_point [list A $word_copy_n B $clear_high_n] [list X $clear_n]

# flag: set, or held until cleared
set next [new_net eco_flag_next]
set flag_n [new_net eco_flag_n]
set flag [flop $flag_point [list D $next Q_N $flag_n]]
gate oai21 $flag_point [list A1 $flag_n A2 $clear B1 $set_n] [list Y $next]

# bit 17 of the request register: its old value, or the flag while word 1
# is written
set word_flag [new_net eco_flag_word]
set bit17_next [new_net eco_flag_bit17]
gate nor2 $bit17_point [list A $flag_n B $clear_n] [list Y $word_flag]
gate or2 $bit17_point [list A $bit17_d B $word_flag] [list X $bit17_next]
join_pin $bit17_register D $bit17_next

dict for {name master} $used {
  puts "discard_flag: uses $name $master"
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

proc wire_layers_above {wire top} {
  set limit [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  set layers {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > $limit && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $layers
}

# A net that lost a pin is routed anew, since its wire still reaches that
# pin. One that only gained pins keeps its wire, and the router adds the
# branches, so that its wiring on the upper layers stays. Tie nets that
# lost every load keep only their driver.
set route_nets {}
dict for {name net} $changed_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set route_nets $name $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $cut_nets $name]} {
    set upper [wire_layers_above $wire Metal3]
    if {[llength $upper]} {
      utl::error FLW 67 "discard_flag: $name gains a branch but has wire on [join $upper {, }], which the branch may not reach"
    }
  }
  if {$wire ne "NULL" && [dict exists $cut_nets $name]} {
    set upper [wire_layers_above $wire Metal3]
    if {[llength $upper]} {
      utl::error FLW 68 "discard_flag: $name loses a pin but has wire on [join $upper {, }], which routing anew would change"
    }
    odb::dbWire_destroy $wire
  }
}
puts "discard_flag: [dict size $changed_nets] nets changed, [dict size $cut_nets] of them cut, [dict size $route_nets] to route"

# Every net but the changed ones is held as it is.
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 1
  }
}

# Fill on the changed layers comes out inside the box of the change and is
# put back afterwards wherever it keeps its space from the new wiring.
set box_x0 1e18
set box_y0 1e18
set box_x1 -1e18
set box_y1 -1e18
dict for {name net} $route_nets {
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set box_x0 [expr {min($box_x0, [$inst_box xMin])}]
    set box_y0 [expr {min($box_y0, [$inst_box yMin])}]
    set box_x1 [expr {max($box_x1, [$inst_box xMax])}]
    set box_y1 [expr {max($box_y1, [$inst_box yMax])}]
  }
}
set margin [expr {round(20.0 * $dbu)}]
set box_x0 [expr {$box_x0 - $margin}]
set box_y0 [expr {$box_y0 - $margin}]
set box_x1 [expr {$box_x1 + $margin}]
set box_y1 [expr {$box_y1 + $margin}]
puts [format "discard_flag: change box %.2f %.2f %.2f %.2f um" [expr {$box_x0 / double($dbu)}] \
  [expr {$box_y0 / double($dbu)}] [expr {$box_x1 / double($dbu)}] [expr {$box_y1 / double($dbu)}]]

set lifted {}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  set rect [$fill getRect]
  if {[$layer getName] in $change_layers && [$rect xMax] > $box_x0 && [$rect xMin] < $box_x1
      && [$rect yMax] > $box_y0 && [$rect yMin] < $box_y1} {
    lappend lifted [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
      [$fill needsOPC] [$fill maskNumber]]
    odb::dbFill_destroy $fill
  }
}
puts "discard_flag: [llength $lifted] fill shapes lifted on [join [lrange $change_layers 0 end] {, }]"

set_routing_layers -signal Metal2-Metal3
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/discard_flag_route_drc.rpt -verbose 1
if {[check_antennas]} {
  utl::error FLW 64 "discard_flag: antenna violations on the new wiring, which a metal-only change may not mend with diodes"
}
if {![design_is_routed]} {
  utl::error FLW 65 "discard_flag: the design has unrouted nets"
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ============================================================================
# Fill on the changed layers
# ============================================================================

# A lifted shape goes back unless it comes nearer the new wiring than the
# fill's own space on its layer. Where one stays out, the fill is drawn
# again inside its outline, one layer at a time.
set file [open $::env(METAL_FILL_RULES)]
set rules [read $file]
close $file
set spaces [dict create]
foreach {-> name space} [regexp -all -inline {"name":\s*"(\w+)"[^\}]*?"space_to_non_fill":\s*([0-9.]+)} $rules] {
  dict set spaces $name [expr {round($space * $dbu)}]
}

# The new wiring is that of the routed nets and of every other net whose
# wire the router moved beside them: a lifted shape that went back beside a
# moved neighbour's wire would short it.
set wired_nets $route_nets
set nets_routed [net_prints $block]
dict for {name print} $nets_before {
  if {![dict exists $wired_nets $name] && [dict exists $nets_routed $name]
      && [dict get $nets_routed $name] ne $print} {
    dict set wired_nets $name [$block findNet $name]
  }
}
puts "discard_flag: fill kept clear of [dict size $wired_nets] nets,\
  [expr {[dict size $wired_nets] - [dict size $route_nets]}] of them moved by the router"

set new_shapes [dict create]
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
dict for {name net} $wired_nets {
  set wire [$net getWire]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [via_layers $via]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      dict lappend new_shapes [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
odb::delete_dbWireShapeItr $iterator
odb::delete_dbShape $shape

set restored 0
set holes {}
foreach item $lifted {
  lassign $item layer x0 y0 x1 y1 opc mask
  set name [$layer getName]
  set space [dict get $spaces $name]
  set clear 1
  if {[dict exists $new_shapes $name]} {
    foreach wire_box [dict get $new_shapes $name] {
      lassign $wire_box wx0 wy0 wx1 wy1
      if {$x0 < $wx1 + $space && $x1 > $wx0 - $space && $y0 < $wy1 + $space && $y1 > $wy0 - $space} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    odb::dbFill_create $block $opc $mask $layer $x0 $y0 $x1 $y1
    incr restored
  } else {
    lappend holes [list $name $x0 $y0 $x1 $y1]
  }
}
puts "discard_flag: $restored fill shapes put back, [llength $holes] left out where the new wiring runs"

foreach name [lsort -unique [lmap hole $holes {lindex $hole 0}]] {
  set layer_rules [file join $::env(OBJECTS_DIR) discard_flag_fill_$name.json]
  exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
rules["layers"] = {name: value for name, value in rules["layers"].items() if name == sys.argv[2]}
json.dump(rules, open(sys.argv[3], "w"), indent=2)
} $::env(METAL_FILL_RULES) $name $layer_rules
  set before [llength [$block getFills]]
  foreach hole $holes {
    lassign $hole hole_layer x0 y0 x1 y1
    if {$hole_layer eq $name} {
      density_fill -rules $layer_rules -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
  puts "discard_flag: [expr {[llength [$block getFills]] - $before}] fill shapes drawn again on $name"
}

# ============================================================================
# Masks touched
# ============================================================================

set prints_after [layer_prints $block]
set touched {}
foreach name [lsort -unique [concat [dict keys $prints_before] [dict keys $prints_after]]] {
  set before [expr {[dict exists $prints_before $name] ? [dict get $prints_before $name] : {0 0}}]
  set after [expr {[dict exists $prints_after $name] ? [dict get $prints_after $name] : {0 0}}]
  if {$before ne $after} {
    lappend touched $name
    puts [format "discard_flag: %-10s changed, %d shapes before, %d after" $name [lindex $before 0] \
      [lindex $after 0]]
  }
}
set nets_after [net_prints $block]
set moved {}
dict for {name print} $nets_before {
  if {![dict exists $changed_nets $name] && (![dict exists $nets_after $name]
      || [dict get $nets_after $name] ne $print)} {
    lappend moved $name
  }
}
puts "discard_flag: [llength $moved] other nets with changed wiring[expr {[llength $moved] ? ": [lrange $moved 0 9]" : ""}]"

# ============================================================================
# After
# ============================================================================

set ::eco_changed [dict map {name master} $used {set master used}]
write_eco_round $::env(ECO_RESULT)
report_ends after [concat $ends [list $flag]]

# The database is written first, so that a change outside the allowed
# layers can be looked at.
foreach name $touched {
  if {$name ni $change_layers} {
    utl::error FLW 66 "discard_flag: layer $name changed, outside [join $change_layers {, }]"
  }
}
