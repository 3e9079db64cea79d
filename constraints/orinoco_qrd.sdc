# orinoco_qrd constraints

# Mode
# Sign-off names the mode. The flow uses its own mode "flow", which is func with
# scan_en left free, so that placement and repair also see the shift paths.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(QRD_SDC_MODE)]} {
    set mode $::env(QRD_SDC_MODE)
}
if {$mode ni {func shift flow}} {
    error "orinoco_qrd.sdc: unknown mode $mode"
}

# Periods in ps
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 941
}
set ring_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en low, so that func times no scan multiplexer or test enable.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en high, so that shift times the chains through the scan multiplexers.
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# Derate the SRAMs by 10%, because their only Liberty view is typical. Their
# setup and hold checks grow by 10% too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# Drivers and loads
# Timing models for the top are written without the driving cell, which would
# otherwise sit in every input arc and hide part of the top's hold margin.
if {![info exists ::env(QRD_TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*] m_axis_tuser[*]}]

# Reference for the port budgets
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ring_ref [at_mean_arrival ring_clk]

# Channel stream, west
set s_axis_in [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$core_ref -max 425 $s_axis_in
set_input_delay {*}$core_ref -min 0 $s_axis_in
set_output_delay {*}$core_ref -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core_ref -min 0 [get_ports s_axis_tready]

# R stream, east
set_input_delay {*}$core_ref -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core_ref -min 0 [get_ports m_axis_tready]
set m_axis_out [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*] m_axis_tuser[*]}]
set_output_delay {*}$core_ref -max 470 $m_axis_out
set_output_delay {*}$core_ref -min 0 $m_axis_out

# Register ring, south
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_ref -max 4000 $ring_in
set_input_delay {*}$ring_ref -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_ref -max 4000 $ring_out
set_output_delay {*}$ring_ref -min 0 $ring_out

# Scan, south
# Chains 0 to 7 shift on core_clk and chain 8 on ring_clk. Budgets are 40% of each
# period. scan_en counts from core_clk alone: it changes only with the clocks at rest,
# and a second delay on ring_clk would make it a crossing into every core register.
set core_scan [expr {0.4 * $core_period}]
set ring_scan [expr {0.4 * $ring_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ref -max $core_scan [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_ref -min 0 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$ring_ref -max $ring_scan [get_ports {scan_in[8]}]
set_input_delay {*}$ring_ref -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_ref -max $core_scan $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_output_delay {*}$ring_ref -max $ring_scan [get_ports {scan_out[8]}]
set_output_delay {*}$ring_ref -min 0 [get_ports {scan_out[8]}]

# Scan input hold budget, flow mode only
# The flow's repair sees each scan input 15 ps earlier than sign-off does. Its wire
# along the south edge extracts at about a third of the estimated capacitance: on
# scan_in[4] the tree stage read +22.2 ps of hold at FF and sign-off -5.0 ps. The
# repair works to its 15 ps margin, so the rest of the 27.2 ps gap, 12.2 ps, needs a
# budget, and 15 ps leaves about 3 ps at sign-off.
if {$mode eq "flow"} {
    set scan_hold_budget 15
    set_input_delay {*}$core_ref -min -$scan_hold_budget $core_scan_in
    set_input_delay {*}$ring_ref -min -$scan_hold_budget [get_ports {scan_in[8]}]
}

# Reset pins
# Each reset pin is asynchronous and enters its two-stage synchroniser. core_rst_n also
# clears the m_axis_tvalid register directly (AXI4-Stream: TVALID low during reset). Each
# pin gets a zero input delay so that its paths have an arrival for the bound below.
set_input_delay 0 {*}$core_ref [get_ports core_rst_n]
set_input_delay 0 {*}$ring_ref [get_ports ring_rst_n]
# Bound the wires from core_rst_n to its first stage and to the m_axis_tvalid register by one
# core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Drop the hold checks of core_rst_n. Its synchroniser does not need them. At the
# m_axis_tvalid register the pin can only clear: its fall may be taken one edge late, and
# while it rises the synchroniser's clear holds that register's input at 0 for two more edges
# (unit test of the output path).
set_false_path -hold -from [get_ports core_rst_n]
# Bound ring_rst_n by one ring period, for the same reason as core_rst_n.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop the hold check of ring_rst_n, which its synchroniser does not need.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Every crossing is a two-flop synchroniser or the
# snapshot holding register, which is copied two ring cycles after its request
# toggle at the earliest. Bound each crossing by the faster period, so that a
# word settles long before it is copied.
set crossing_bound [expr {min($core_period, $ring_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop the hold check from core_clk to ring_clk, which an asynchronous crossing does not have.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Bound the crossings from ring_clk to core_clk alike.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop the hold check from ring_clk to core_clk, as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
