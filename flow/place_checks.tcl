# ============================================================================
# place_checks.tcl : constraints, macros and supplies after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)

set failures {}
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# The project's SDC is read again with the object queries counted, so that a
# constraint whose pattern matches nothing is an error and not a warning.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(PROJECT_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach miss $::unmatched {
  lappend failures "constraint matches nothing: $miss"
}

if {![check_setup -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints (listed above)"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  lassign [lindex $macros $first] name x1 y1 x2 y2
  foreach other [lrange $macros [expr {$first + 1}] end] {
    lassign $other other_name u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
}
if {[llength $macros] != 15} {
  lappend failures "[llength $macros] macros, 15 expected"
}

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr open_supplies
        if {$open_supplies <= 5} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
      }
    }
  }
}
# Cells are not legal yet at global placement, so the grid is checked with
# the macros only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  puts "place_checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 20 "place_checks: [llength $failures] failures"
}
puts "place_checks: constraints, [llength $macros] macros and supplies pass"
