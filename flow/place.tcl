# ----------------------------------------------------------------------------
# place.tcl: timing-driven placement, repair and legalization
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

open_stage grid
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/place
file mkdir $report_dir

# The capture registers are fixed beside the A_DOUT pins. A buffer on these
# nets only adds delay to the tightest path of the block, and placement would
# put it outside the fences, so the nets are left as they are.
set read_nets [get_nets -of_objects [get_pins -hierarchical */A_DOUT*]]
set_dont_touch $read_nets
puts "read data nets kept unbuffered: [llength $read_nets]"

# ============================================================================
# Global placement
# ============================================================================

# Channel mouths
set core_ys {}
foreach {x y} $core_outline {
    lappend core_ys $y
}
set core_y0 [tcl::mathfunc::min {*}$core_ys]
set core_y1 [tcl::mathfunc::max {*}$core_ys]
foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    foreach {band_y0 band_y1} [list [expr {$y0 - $mouth_depth}] $y0 $y1 [expr {$y1 + $mouth_depth}]] {
        set band_y0 [expr {max($band_y0, $core_y0)}]
        set band_y1 [expr {min($band_y1, $core_y1)}]
        if {$band_y1 > $band_y0} {
            create_blockage -region [list $x0 $band_y0 $x1 $band_y1] -max_density $mouth_density
        }
    }
}

# The placer judges room for wires by the capacities that global routing
# will have
set_groute_adjustments
global_placement -timing_driven -routability_driven -density $place_density

# Timing-driven placement lets late gates drift out of their fences, and its
# buffers join none and stand in the channels. Each buffer joins its nearest
# fence, and legalizing brings every cell into its own.
adopt_new_cells
detailed_placement

# From here on the channels are left to the wires that cross the SRAM rows
foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# ============================================================================
# Scan chains
# ============================================================================

# Stitched by location once the flops have their places, ahead of repair so
# that the chain nets and the scan_en tree are buffered with the rest
source [file dirname [info script]]/scan_stitch.tcl

# ============================================================================
# Design repair
# ============================================================================

# Slew, load and fanout limits, which also buffer the slot select and
# configuration nets and the long table bus
estimate_parasitics -placement
repair_design
adopt_new_cells
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

# Setup only, with ideal clocks. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -verbose

# ============================================================================
# Legalization
# ============================================================================

adopt_new_cells
detailed_placement
check_placement -verbose

save_stage place

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_utilization
report_design_area

# As placed, with scan_en free
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock \
    -fields {slew capacitance fanout} > $report_dir/worst_paths.rpt

# Functional mode as sign-off times it, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/func_endpoints.rpt

# SRAM read path: A_DOUT into the capture registers beside each macro
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] \
    -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/sram_read.rpt

# Segment lanes: pins to input registers, input registers to the frame
# buffers, and lane 0 to engine 0, the longest
report_checks -path_delay max -from [get_ports {seg_frame seg_data[*]}] \
    -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/lanes.rpt
report_checks -path_delay max -from [get_cells u_seg_input.*] -to [get_cells gen_engine*.u_frame_buffer.*] \
    -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/lanes.rpt
set lane_0 {}
for {set bit 0} {$bit < $seg_lane_bits} {incr bit} {
    lappend lane_0 "u_seg_input.word_data\[$bit\]*"
}
report_checks -path_delay max -from [get_cells -quiet $lane_0] -to [get_cells gen_engine\[0\]*] \
    -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/lanes.rpt

# Table bus from the register block to the banks, the far ones of sectors
# 1, 4 and 5, and into the macros
report_checks -path_delay max -from [get_cells u_core_regs.*] -to [get_cells gen_bank*] \
    -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/table_bus.rpt
foreach bank {1 4 5} {
    report_checks -path_delay max -from [get_cells u_core_regs.*] -to [get_cells gen_bank\[$bank\]*] \
        -group_path_count 1 -fields {slew capacitance fanout} >> $report_dir/table_bus.rpt
}
report_checks -path_delay max \
    -to [get_pins -hierarchical {*u_macro/A_DIN* *u_macro/A_ADDR* *u_macro/A_BM*}] \
    -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/table_bus.rpt
