# ----------------------------------------------------------------------------
# drizzly_ptd_shift.sdc: scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set shift_period 40.0
set core_period  7.861

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name hclk     -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 0.24 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core hclk}]

# The flow sets ::clock_tree_built to 1 and reads this file again once the
# tree is built, so that the port budgets below follow the real latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

set_case_analysis 1 [get_ports scan_en]   ;# shift: scan flops take scan data and clock gates stay open
set_case_analysis 1 [get_ports test_mode] ;# shift: rst_core_n bypasses reset_sync to the core registers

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

set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival hclk]

# ============================================================================
# clk_core ports
# ============================================================================

# Chains 0 to 14 shift on clk_core and chain 15 on hclk. The tester gives
# every port 10 ns of the shift period.
set core_scan_in  {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat rst_core_n seg_frame {seg_data[*]} $core_scan_in]]
set core_outputs [get_ports [concat trk_valid trk_first {trk_data[*]} $core_scan_out]]

set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.00 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.00 $core_outputs

# ============================================================================
# hclk ports
# ============================================================================

set fabric_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]

set_input_delay  {*}$fabric_outside -max 10.0 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.00 $fabric_inputs
set_output_delay {*}$fabric_outside -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.00 $fabric_outputs

# ============================================================================
# Test pins
# ============================================================================

set test_inputs [get_ports {scan_en test_mode}]

set_input_delay {*}$core_outside -max 10.0 $test_inputs
set_input_delay {*}$core_outside -min 0.00 $test_inputs

# ============================================================================
# Clock crossings
# ============================================================================

# Both clocks still come from their own pins, so the functional handshake
# paths stay asynchronous. They keep the functional bound of one core period,
# which the layout has to meet anyway, and hold is left to the handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_core] ;# asynchronous handshake crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]     ;# asynchronous handshake crossing
