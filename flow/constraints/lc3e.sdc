# ============================================================================
# lc3e.sdc : clocks, port budgets and crossings of both modes
# ============================================================================

# Sign-off sets SIGNOFF_MODE (func or shift). The flow runs func unless the
# environment names a mode, and the timing ECO sets CORE_PERIOD to 8.333.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "lc3e.sdc: unknown mode '$mode'"
}

set core_period 8.680
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
    set core_period 40.0
    set link_period 40.0
} else {
    set link_period 31.25
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

set test_level [expr {$mode eq "shift" ? 1 : 0}]

# Scan enable is held by mode: 0 in func, where the scan muxes pass the
# functional data, and 1 in shift, where they pass the chains.
set_case_analysis $test_level [get_ports scan_en]

# Test mode is held by mode: 1 in shift opens every clock gate and takes
# each domain's reset straight from its port, 0 in func.
set_case_analysis $test_level [get_ports test_mode]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Design rules
# ============================================================================

# Transition is held to 1.0 ns on data and clock nets in both modes, where
# the library alone allows 2.5 ns. Release 2.0 had stages at up to 2.2 ns
# whose delay alone took over 1 ns at the slow corner; 1.0 ns is under the
# delay tables' 1.263 ns point and about a ninth of the 8.680 ns period.
set_max_transition 1.0 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock source before that.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

if {$mode eq "shift"} {
    set core_budget 10.0
    set link_budget 10.0
    set link_control_budget 10.0
} else {
    set core_budget 3.5
    set link_budget 14.0
    set link_control_budget 3.5
}

# stream in, clk_core
set stream_in_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max $core_budget $stream_in_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_in_inputs
set_output_delay {*}$core_outside -max $core_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# stream out, clk_link
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$link_outside -max $link_budget $stream_out_outputs
set_output_delay {*}$link_outside -min 0.0 $stream_out_outputs
set_input_delay {*}$link_outside -max $link_budget [get_ports m_axis_tready]
set_input_delay {*}$link_outside -min 0.0 [get_ports m_axis_tready]

# resets, each sampled in its own domain
set_input_delay {*}$core_outside -max $core_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$link_outside -max $link_control_budget [get_ports link_rst_n]
set_input_delay {*}$link_outside -min 0.0 [get_ports link_rst_n]

# test controls
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# scan chains 0 to 6 on clk_core, chain 7 on clk_link
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$link_outside -max $link_control_budget [get_ports {scan_in[7]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_outside -max $link_control_budget [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[7]}]

# ============================================================================
# Crossings between clk_core and clk_link
# ============================================================================

# Every crossing is bounded by the shorter period, counted from the launching
# register without clock latency, so the bits of a Gray pointer or of a held
# descriptor arrive within one cycle of each other. Hold has no meaning
# between the two clocks.
set crossing_bound [expr {min($core_period, $link_period)}]

# Write pointer and flush flags of the core half, into the link half's
# synchronizers.
set link_sync_inputs [get_cells {u_frame_handoff.u_write_pointer_sync.stage1* u_frame_handoff.u_core_flag_sync.stage1*}]

# Gray pointer and flush levels, core to link: bounded, no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $link_sync_inputs $crossing_bound
# Same crossing: hold between unrelated clocks is not a real check.
set_false_path -hold -from [get_clocks clk_core] -to $link_sync_inputs

# Read pointer and flush flags of the link half, into the core half's
# synchronizers.
set core_sync_inputs [get_cells {u_frame_handoff.u_read_pointer_sync.stage1* u_frame_handoff.u_link_flag_sync.stage1*}]

# Gray pointer and flush levels, link to core: bounded, no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_link] -to $core_sync_inputs $crossing_bound
# Same crossing: hold between unrelated clocks is not a real check.
set_false_path -hold -from [get_clocks clk_link] -to $core_sync_inputs

# The descriptor words stay still from their write until the link half has
# seen the write pointer two synchronizer stages and two more cycles later,
# so the link half reads them as held data.
set descriptor_words [get_cells {u_frame_handoff.entry*}]

# Held descriptor words, core to link: bounded, no hold check.
set_max_delay -ignore_clock_latency -from $descriptor_words -to [get_clocks clk_link] $crossing_bound
# Same crossing: the words do not change while the link half reads them.
set_false_path -hold -from $descriptor_words -to [get_clocks clk_link]

# The frame buffers cross inside the macros, whose two ports have no timing
# arc between them, so they need no exception here.
