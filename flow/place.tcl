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

# Channel mouths. Each band is whole rows, all but a share of them blocked
# outright, because the legalizer takes a blockage with a density limit as a
# full one and would empty the band and pack its cells round the edge.
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set capture_depth [expr {($capture_rows + 1) * $row_height}]
set core_y0 [lindex $core_outline 1]
set open_share [mouth_open_share]

set mouth_blockages 0
foreach band [mouth_bands] {
    lassign $band x0 y0 x1 y1
    set first [expr {int(round(($y0 - $core_y0) / $row_height))}]
    set last  [expr {int(round(($y1 - $core_y0) / $row_height)) - 1}]
    set run_start ""
    for {set row $first} {$row <= $last + 1} {incr row} {
        set index [expr {$row - $first}]
        set open [expr {$row > $last || int(($index + 1) * $open_share) > int($index * $open_share)}]
        if {!$open && $run_start eq ""} {
            set run_start $row
        } elseif {$open && $run_start ne ""} {
            create_blockage -region [list $x0 [expr {$core_y0 + $run_start * $row_height}] \
                                          $x1 [expr {$core_y0 + $row * $row_height}]]
            incr mouth_blockages
            set run_start ""
        }
    }
}
puts [format "mouth bands: %d, blocked runs %d, open share %.2f" [llength [mouth_bands]] $mouth_blockages $open_share]

# Port corner of engine 3, every third row
set corner_blockages 0
foreach band $port_corner_bands {
    lassign $band x0 y0 x1 y1
    set first [expr {int(ceil(($y0 - $core_y0) / $row_height))}]
    set last  [expr {int(floor(($y1 - $core_y0) / $row_height)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        set index [expr {$row - $first}]
        if {int(($index + 1) * $port_corner_open_share) == int($index * $port_corner_open_share)} {
            create_blockage -region [list $x0 [expr {$core_y0 + $row * $row_height}] \
                                          $x1 [expr {$core_y0 + ($row + 1) * $row_height}]]
            incr corner_blockages
        }
    }
}
puts "port corner: $corner_blockages rows blocked"

# SRAM pin edges. R0 has its pins on the bottom edge, MX on the top.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $macro_halo}]
    set x1 [expr {[microns [$box xMax]] + $macro_halo}]
    set offset [expr {$macro_halo + $capture_depth}]
    if {[$inst getOrient] eq "R0"} {
        set band_y1 [expr {[microns [$box yMin]] - $offset}]
        set band_y0 [expr {$band_y1 - $pin_edge_depth}]
    } else {
        set band_y0 [expr {[microns [$box yMax]] + $offset}]
        set band_y1 [expr {$band_y0 + $pin_edge_depth}]
    }
    create_blockage -region [list $x0 $band_y0 $x1 $band_y1] -max_density $pin_edge_density
}

# Every port gets a buffer of its own, as an integrator expects of a hard
# block: the outside wire then sees one known load or driver. Clock inputs
# are left out; the scan_en buffer is taken into the tree built below.
buffer_ports -inputs -outputs

# The placer judges room for wires by the capacities that global routing
# will have
set_groute_adjustments
global_placement -timing_driven -routability_driven -density $place_density

# Legalization would treat the pin-edge bands as full blockages and empty
# them, so they go once global placement has spread the cells there.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] == $pin_edge_density} {
        odb::dbBlockage_destroy $blockage
    }
}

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
# Spare cells
# ============================================================================

source [file dirname [info script]]/spares.tcl

# ============================================================================
# Scan enable tree
# ============================================================================

# Slew repair alone strung the 20,000 scan_en loads on chains of some thirty
# buffers, 7.6 ns deep. The tree is rebuilt by tiles instead, with one buffer
# at the centre of the loads in each tile, level by level.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc buffer_by_tiles {loads tile master prefix} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set key [expr {int([microns $x] / $tile)}],[expr {int([microns $y] / $tile)}]
        dict lappend groups $key [list $iterm $x $y]
    }
    set inputs {}
    set index 0
    dict for {key members} $groups {
        set name ${prefix}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_loads {}
set old_repeaters {}
set pending [list $enable_net 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            if {$inverted} {
                error "place: [plain_name $inst] takes scan_en inverted"
            }
            lappend enable_loads $iterm
            continue
        }
        lappend old_repeaters $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set flip [expr {[[$output getMTerm] getName] eq "Y"}]
                lappend pending [$output getNet] [expr {$inverted ^ $flip}]
            }
        }
    }
}
foreach iterm $enable_loads {
    $iterm disconnect
}
foreach inst $old_repeaters {
    set net [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

set level 0
set loads $enable_loads
set enable_master [[ord::get_db] findMaster $scan_enable_buffer]
foreach tile $scan_enable_tiles {
    set loads [buffer_by_tiles $loads $tile $enable_master scan_enable_tree_$level]
    incr level
}
foreach iterm $loads {
    $iterm connect $enable_net
}
puts "scan_en tree: [llength $enable_loads] loads, [llength $old_repeaters] repeaters removed, [llength $loads] at the root"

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

# Supply pins of the cells added since the grid
global_connect

# Spares keep their sites through the later legalizations, which otherwise
# pushed a crowded cluster 19 um off its grid point
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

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
