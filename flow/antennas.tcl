# ============================================================================
# antennas.tcl : diodes at the macro edges, antenna repair
# ============================================================================

# The macros' LEF has no antenna values, so a long net into an SRAM input,
# or from an SRAM output into a gate, passes check_antennas and can still
# break the rule in the GDS. Every such pin gets a diode beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets $sink
        }
      }
    }
  }
}

global_route -start_incremental
set count 0
foreach iterm $targets {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  set cell [odb::dbInst_create $block $diode "macro_diode_$count"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
  incr count
}
puts "antennas: $count diodes at macro pins"
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt

# repair on the routes as they now stand
repair_antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
