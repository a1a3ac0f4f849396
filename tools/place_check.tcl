# ============================================================================
# place_check.tcl : constraints, macros and supplies of a placed lc3e
# ============================================================================

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# the layout's own LEF files, technology first
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(CHECK_MACROS) {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(CHECK_DEF)

# ============================================================================
# Constraints
# ============================================================================

# The SDC is read as the flow reads it before the clock tree, in the mode
# that the environment names. Names that match nothing warn as it is read.
puts "place_check: mode $::env(SIGNOFF_MODE)"
read_sdc $::env(CHECK_SDC)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "place_check: macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "place_check: macro $name lies outside the core"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "place_check: macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
puts "place_check: [llength $macros] macros"

# ============================================================================
# Supplies
# ============================================================================

set open 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open
            if {$open <= 20} {
                puts "place_check: supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open > 0} {
    puts "place_check: $open supply pins are not on a supply net"
}

puts "place_check: done"
