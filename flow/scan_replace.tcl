# ============================================================================
# scan_replace.tcl : swap every flip-flop for its scan twin
# ============================================================================

# Runs after the floorplan and before the power grid, because scan
# insertion on this kit is known to fail once the grid is built. Scan data
# is tied to the flop's own output until the chains are stitched after
# placement.
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]

  # record connections
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict exists $pins Q]} {
    [$scan_flop findITerm SCD] connect [dict get $pins Q]
  } else {
    [$scan_flop findITerm SCD] connect $scan_enable
  }
  incr swapped
}

# Flops that remain have no scan twin and would break a chain.
set scan_masters [dict values $scan_twin]
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && $master_name ni $scan_masters
      && ![[$inst getMaster] isBlock] && ![string match *lgcp* $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
puts "scan_replace: $swapped flops swapped for scan flops"
if {[llength $left] > 0} {
  utl::error FLW 4 "scan_replace: [llength $left] flops without a scan twin, such as [lindex $left 0]"
}
