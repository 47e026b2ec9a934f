# ----------------------------------------------------------------------------
# mask_eco_patch.tcl: sector mask cones patched into the 1.0 layout
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $route_threads

read_corner_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/route

# New loads of a 1.0 net farther than this from its driver (um) get a buffer
set isolation_reach  60.0
set isolation_buffer sg13g2_buf_2

# A gate that drives a register must stand this near it (um). Engine 3's
# region, the fullest, has no free site nearer than about 90 um for some.
set gate_reach 100.0
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDITS)

# Instances and nets by their netlist names
set inst_by_name [dict create]
foreach inst [$block getInsts] {
    dict set inst_by_name [plain_name $inst] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
    dict set net_by_name [plain_name $net] $net
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# ============================================================================
# Start cells
# ============================================================================

# Fill comes out to make room and goes back at the finish. Every start cell
# is locked while the new ones are legalized, so that none of them moves.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed]} {
        dict set start_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
puts "start cells locked: [dict size $start_status]"

global_route -start_incremental

# ============================================================================
# New cells and nets
# ============================================================================

set touched [dict create]
foreach entry $eco_new_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "mask_eco_patch: no master $master_name"
    }
    # Names keep the netlist's escapes, as the 1.0 cells' do, so that the
    # DEF and the extraction read a bracket as part of the name
    set db_name [string map {[ \\[ ] \\]} $name]
    dict set inst_by_name $name [odb::dbInst_create $block $master $db_name]
}
foreach name $eco_new_nets {
    dict set net_by_name $name [odb::dbNet_create $block $name]
}

proc connect_pin {cell pin net_name} {
    set inst [dict get $::inst_by_name $cell]
    if {![dict exists $::net_by_name $net_name]} {
        error "mask_eco_patch: no net $net_name for $cell/$pin"
    }
    set net [dict get $::net_by_name $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "mask_eco_patch: $cell has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# The new registers take their clock from the nearest leaf of the core tree
# that has room under the fanout limit, and their scan enable from the
# register that they are placed beside
set added_registers [lmap name $eco_added_registers {dict get $inst_by_name $name}]
foreach entry $eco_connections {
    lassign $entry cell pin net_name
    set inst [dict get $inst_by_name $cell]
    if {$inst in $added_registers && $pin eq "CLK"} {
        continue
    }
    connect_pin $cell $pin $net_name
}
foreach entry $eco_reconnections {
    lassign $entry cell pin net_name
    connect_pin $cell $pin $net_name
}

# ============================================================================
# New registers: place, clock, scan
# ============================================================================

set anchor [dict get $inst_by_name $::env(ECO_ANCHOR)]
lassign [location_of $anchor] anchor_x anchor_y
set scan_enable_net [[$anchor findITerm SCE] getNet]

# Leaf clock nets of clk_core with their sink count
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_core [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    lappend leaves [list $net [sink_count $net] {*}[location_of $driver]]
}

set previous [[$anchor findITerm SCD] getNet]
foreach inst $added_registers {
    $inst setLocation [expr {$anchor_x + [dbu 2.0]}] $anchor_y
    $inst setPlacementStatus PLACED

    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net sinks x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {[sink_count $net] < $cts_max_fanout && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "mask_eco_patch: no clock leaf with room for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    dict set touched [$best getName] 1
    puts "clock of [$inst getName]: [$best getName], [format %.1f [microns $best_distance]] um from the anchor"

    # Chain: previous scan source -> new registers -> anchor
    [$inst findITerm SCE] connect $scan_enable_net
    dict set touched [$scan_enable_net getName] 1
    [$inst findITerm SCD] connect $previous
    dict set touched [$previous getName] 1
    set previous [[$inst findITerm Q] getNet]
}
set anchor_input [$anchor findITerm SCD]
dict set touched [[$anchor_input getNet] getName] 1
$anchor_input disconnect
$anchor_input connect $previous
dict set touched [$previous getName] 1

# Chain list for the scan shift check, with the new registers ahead of the
# anchor in its chain
set chains_in  [open $::env(ECO_CHAINS_IN) r]
set chains_out [open $report_dir/scan_chains.txt w]
set anchor_name [plain_name $anchor]
set anchor_chain ""
set lines [split [read $chains_in] \n]
close $chains_in
foreach line $lines {
    if {[lindex $line 0] eq "flop" && [lindex $line 3] eq $anchor_name} {
        set anchor_chain [lindex $line 1]
        set anchor_position [lindex $line 2]
    }
}
if {$anchor_chain eq ""} {
    error "mask_eco_patch: $anchor_name is in no chain of $::env(ECO_CHAINS_IN)"
}
set count [llength $added_registers]
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    lassign $line kind chain
    if {$kind eq "chain" && $chain == $anchor_chain} {
        puts $chains_out [format "chain %2d %s %5d %s %s" $chain [lindex $line 2] \
            [expr {[lindex $line 3] + $count}] [lindex $line 4] [lindex $line 5]]
    } elseif {$kind eq "flop" && $chain == $anchor_chain && [lindex $line 2] >= $anchor_position} {
        if {[lindex $line 2] == $anchor_position} {
            set position $anchor_position
            foreach inst $added_registers {
                puts $chains_out "flop $chain $position [plain_name $inst]"
                incr position
            }
        }
        puts $chains_out "flop $chain [expr {[lindex $line 2] + $count}] [lindex $line 3]"
    } else {
        puts $chains_out $line
    }
}
close $chains_out

# ============================================================================
# Dead start cells
# ============================================================================

# Gates whose outputs lost every load are removed, back through their inputs,
# and listed. Diodes on a net that lost its driver go with it.
proc is_dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne $::antenna_diode} {
                return 0
            }
        }
    }
    expr {$outputs > 0}
}

set candidates {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
        lappend candidates [$driver getName]
    }
}
set removed_cells {}
while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![is_dead $inst]} {
            continue
        }
        if {[string match *df* [[$inst getMaster] getName]] || [string match *gcp* [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } else {
                lappend inputs $net
            }
        }
        lappend removed_cells [list [plain_name $inst] [[$inst getMaster] getName]]
        dict unset start_status $inst
        odb::dbInst_destroy $inst
        foreach net $outputs {
            foreach iterm [$net getITerms] {
                set diode [$iterm getInst]
                lappend removed_cells [list [plain_name $diode] [[$diode getMaster] getName]]
                dict unset start_status $diode
                odb::dbInst_destroy $diode
            }
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        foreach net $inputs {
            dict set touched [$net getName] 1
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                lappend next [$driver getName]
            }
        }
    }
    set candidates $next
}
set removed_report [open $report_dir/removed_cells.txt w]
foreach entry $removed_cells {
    puts $removed_report $entry
}
close $removed_report
puts "start cells removed as dead: [llength $removed_cells]"

# ============================================================================
# New gates: place beside their connections
# ============================================================================

set new_gates {}
foreach entry $eco_new_cells {
    set inst [dict get $inst_by_name [lindex $entry 0]]
    if {$inst ni $added_registers} {
        lappend new_gates $inst
    }
}

# Every gate goes to the median of the registers that its output reaches
# through new gates, so that a copied cone stands compact at its registers and
# only its leaves run long. A gate that drives a register thus stands beside
# it.
proc is_register {inst} {
    string match *df* [[$inst getMaster] getName]
}

set is_new_gate [dict create]
foreach inst $new_gates {
    dict set is_new_gate $inst 1
}

proc reached_registers {inst} {
    set found {}
    set seen [dict create $inst 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set output [output_iterm $current]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach other [[$output getNet] getITerms] {
            set load [$other getInst]
            if {[$other isOutputSignal] || [dict exists $seen $load]} {
                continue
            }
            dict set seen $load 1
            if {[is_register $load]} {
                lappend found $load
            } elseif {[dict exists $::is_new_gate $load]} {
                lappend queue $load
            }
        }
    }
    return $found
}

foreach inst $new_gates {
    set xs {}
    set ys {}
    foreach register [reached_registers $inst] {
        lassign [location_of $register] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "mask_eco_patch: [$inst getName] reaches no register"
    }
    $inst setLocation [median $xs] [median $ys]
}
foreach inst $new_gates {
    $inst setPlacementStatus PLACED
}

# A 1.0 net that gets new loads far from its driver would slow the 1.0 paths
# through it, and its driver may not be resized. Such loads hang on a buffer
# of their own beside the driver, so the 1.0 net gains one short load.
set isolated 0
set start_nets [dict create]
foreach inst $new_gates {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set start_nets $net 1
        }
    }
}
foreach net [dict keys $start_nets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $is_new_gate $driver] || $driver in $added_registers} {
        continue
    }
    lassign [location_of $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $is_new_gate $load]} {
            continue
        }
        lassign [location_of $load] x y
        if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $isolation_reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $isolation_buffer] r11_eco_isolation_$isolated]
    set output [odb::dbNet_create $block r11_eco_isolation_net_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend new_gates $buffer
    dict set is_new_gate $buffer 1
    dict set touched [$net getName] 1
    dict set touched [$output getName] 1
    incr isolated
}
puts "1.0 nets given a buffer for their far new loads: $isolated"
foreach inst $new_gates {
    if {![$inst isPlaced]} {
        error "mask_eco_patch: [$inst getName] has no placed neighbour"
    }
}

# The fences went at the 1.0 route stage, so legalization alone places them
detailed_placement
global_connect

# Distance from each gate that drives a register to that register
set farthest 0
set distances [open $report_dir/gate_distances.txt w]
foreach inst $new_gates {
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    lassign [location_of $inst] x y
    foreach other [[$output getNet] getITerms] {
        if {[[$other getMTerm] getName] ne "D" || ![is_register [$other getInst]]} {
            continue
        }
        lassign [location_of [$other getInst]] load_x load_y
        set distance [microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]
        set farthest [expr {max($farthest, $distance)}]
        puts $distances [format "%8.1f %s %s" $distance [$inst getName] [[$other getInst] getName]]
    }
}
close $distances
puts [format "farthest gate from the register it drives: %.1f um" $farthest]
if {$farthest > $gate_reach} {
    error "mask_eco_patch: a gate stands [format %.1f $farthest] um from the register it drives"
}

foreach inst [dict keys $start_status] {
    $inst setPlacementStatus [dict get $start_status $inst]
}

# ============================================================================
# Route
# ============================================================================

# Nets whose pins changed lose their wires, so that the incremental route
# lays them anew
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
puts "nets touched by the patch: $rerouted"
set touched_report [open $report_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $touched_report $name
}
close $touched_report

write_verilog -remove_cells $physical_cells $report_dir/patched.v

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $report_dir/antenna_$round.rpt]
    puts "antenna violations after ECO route $round: $violations"
    if {$violations == 0} {
        break
    }
    set cells_before [llength [$block getInsts]]
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    if {[llength [$block getInsts]] == $cells_before} {
        break
    }
    foreach inst [dict keys $start_status] {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst [dict keys $start_status] {
        $inst setPlacementStatus [dict get $start_status $inst]
    }
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
detailed_route -check_only -output_drc $report_dir/drc_check.rpt -verbose 0
set drc_violations [count_markers $report_dir/drc_check.rpt]
puts "patch result: antenna violations $antenna_violations, router DRC violations $drc_violations"

# The 1.0 cells that remain, which the repair rounds hold in place
set start_report [open $report_dir/start_cells.txt w]
foreach inst [dict keys $start_status] {
    puts $start_report [$inst getName]
}
close $start_report

save_stage route

estimate_parasitics -placement
report_corner_slack patched
