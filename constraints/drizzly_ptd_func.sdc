# ----------------------------------------------------------------------------
# drizzly_ptd_func.sdc: functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period   7.861
set fabric_period 20.0
set core_half     [expr {$core_period / 2}]
set fabric_half   [expr {$fabric_period / 2}]

create_clock -name clk_core -period $core_period   [get_ports clk_core]
create_clock -name hclk     -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# The flow sets ::clock_tree_built to 1 and reads this file again once the
# tree is built, so that the port budgets below follow the real latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Test pins
# ============================================================================

# Functional mode: scan shift and the clock gate test enable are off. The
# layout flow exports SDC_TEST_PINS_FREE=1 to leave scan_en alone free, so
# that timing repair also sees the shift paths. test_mode stays held, because
# the reset bypass would otherwise put rst_core_n on every reset pin.
set scan_en_free [expr {[info exists ::env(SDC_TEST_PINS_FREE)] && $::env(SDC_TEST_PINS_FREE)}]
if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en] ;# scan enable low outside test
}
set_case_analysis 0 [get_ports test_mode] ;# reset synchroniser in use, not bypassed

# ============================================================================
# Boundary
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.030 [get_ports {trk_valid trk_first trk_data[*]}]
set_load 0.010 [get_ports {hrdata[*] hreadyout hresp}]
set_load 0.010 [get_ports {scan_out[*]}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# Budgets count from the mean register arrival of each clock.
source /opt/signoff/sdc.tcl

# ============================================================================
# clk_core: segment link and sector outputs
# ============================================================================

set core_outside [at_mean_arrival clk_core]

set segment_inputs [get_ports {seg_frame seg_data[*]}]
set track_outputs  [get_ports {trk_valid trk_first trk_data[*]}]

set_input_delay  {*}$core_outside -max 2.75 $segment_inputs
set_input_delay  {*}$core_outside -min 0.00 $segment_inputs
set_output_delay {*}$core_outside -max 3.90 $track_outputs
set_output_delay {*}$core_outside -min 0.00 $track_outputs

# ============================================================================
# clk_core: core reset
# ============================================================================

# rst_core_n is asynchronous and enters reset_sync as data. Its port budget
# keeps the timer's setup check in place, and the bound below replaces it.
set_input_delay {*}$core_outside -max $core_half [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.00       [get_ports rst_core_n]

# One core period bounds the wire to the first synchroniser stage. Hold is
# left to the synchroniser. The layout flow keeps the hold check, because
# shift mode times this port from the same budget with no exception and the
# flow repairs in this mode only.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
if {!$scan_en_free} {
    set_false_path -hold -from [get_ports rst_core_n] ;# asynchronous input into a synchroniser
}

# ============================================================================
# hclk: AHB-Lite slave
# ============================================================================

set fabric_outside [at_mean_arrival hclk]

# hresetn is listed with the bus inputs because its release is timed.
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]

set_input_delay  {*}$fabric_outside -max 9.00 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.00 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.00 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.00 $ahb_outputs

# ============================================================================
# Test ports
# ============================================================================

# Chains 0 to 14 shift on clk_core and chain 15 on hclk.
set core_scan_in  {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set test_inputs   [get_ports {scan_en test_mode}]

set_input_delay  {*}$core_outside   -max $core_half   $core_scan_in
set_input_delay  {*}$core_outside   -min 0.00         $core_scan_in
set_output_delay {*}$core_outside   -max $core_half   $core_scan_out
set_output_delay {*}$core_outside   -min 0.00         $core_scan_out
set_input_delay  {*}$fabric_outside -max $fabric_half [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_outside -min 0.00         [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max $fabric_half [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0.00         [get_ports {scan_out[15]}]

# Both test pins are static and reach mostly clk_core logic, so they are
# timed on clk_core alone. Their few hclk loads then fall under the crossing
# bound below.
set_input_delay  {*}$core_outside   -max $core_half   $test_inputs
set_input_delay  {*}$core_outside   -min 0.00         $test_inputs

# A free scan_en changes only while both clocks run at the 40 ns shift
# period, where the shift constraints time it. In the flow it therefore
# arrives with the clock edge, so that repair builds its 20,000-pin tree
# against a whole core period rather than half of one.
if {$scan_en_free} {
    set_input_delay {*}$core_outside -max 0.00 [get_ports scan_en]
}

# ============================================================================
# Clock crossings
# ============================================================================

# clk_core and hclk are asynchronous. Every path between them is a request,
# acknowledge or core-ready level into a two-flop synchroniser, or data held
# stable by that handshake, so one core period bounds the wire and hold is
# left to the handshake. With scan_en free in the flow, its hclk loads fall
# under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_core] ;# asynchronous handshake crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]     ;# asynchronous handshake crossing
