# ----------------------------------------------------------------------------
# procs.tcl: procedures common to the layout stages
# ----------------------------------------------------------------------------

# Wire and via RC of the estimates and of the flow's extraction
source [file join [file dirname [file normalize [info script]]] rc.tcl]

proc read_libraries {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc open_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage/$::design_name.odb
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db  $::build_dir/$stage/$::design_name.odb
    write_def $::build_dir/$stage/$::design_name.def
}

# LAYOUT_SETUP_TCL names the router's own settings, which the make include
# of the tools supplies
proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::platform_dir/setRC.tcl
    # The flow's own RC on top of the platform's, unless a comparison asks
    # for the platform's alone
    if {![info exists ::rc_settings_off] || !$::rc_settings_off} {
        apply_rc_settings
    }
    set_dont_use $::dont_use_cells
    if {[info exists ::env(LAYOUT_SETUP_TCL)] && $::env(LAYOUT_SETUP_TCL) ne ""} {
        source $::env(LAYOUT_SETUP_TCL)
    }
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instance names keep the netlist's escapes (gen_bank\[3\]); compare without
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# ============================================================================
# Global route
# ============================================================================

# A region's cut applies on top of the layer's, so it is scaled to reach the
# share given for the region boxes. The mouth bands hold few cells and keep
# the layer's share, since the wires out of a channel turn there.
proc set_groute_adjustments {} {
    foreach {layer share} $::groute_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    set bands [mouth_bands]
    foreach {layer share} $::groute_region_adjustments {
        set extra [expr {1.0 - (1.0 - $share) / (1.0 - [dict get $::groute_adjustments $layer])}]
        foreach {region boxes} $::region_boxes {
            foreach box [subtract_boxes $boxes $bands] {
                set_global_routing_region_adjustment $box -layer $layer -adjustment $extra
            }
        }
    }
}

# Boxes less the holes, as a list of boxes {x0 y0 x1 y1}
proc subtract_boxes {boxes holes} {
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set pieces {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
                lappend pieces $box
                continue
            }
            if {$hy0 > $y0} {
                lappend pieces [list $x0 $y0 $x1 $hy0]
            }
            if {$hy1 < $y1} {
                lappend pieces [list $x0 $hy1 $x1 $y1]
            }
            set my0 [expr {max($y0, $hy0)}]
            set my1 [expr {min($y1, $hy1)}]
            if {$hx0 > $x0} {
                lappend pieces [list $x0 $my0 $hx0 $my1]
            }
            if {$hx1 < $x1} {
                lappend pieces [list $hx1 $my0 $x1 $my1]
            }
        }
        set boxes $pieces
    }
    return $boxes
}

# ============================================================================
# Channel mouths
# ============================================================================

# Share of the rows in a mouth band that stay open, so that placement at its
# usual density fills the band to mouth_density
proc mouth_open_share {} {
    expr {min(1.0, $::mouth_density / (100.0 * $::place_density))}
}

# Bands {x0 y0 x1 y1} round the channel mouths, on whole rows of the core.
# Beside a busy channel the band keeps clear of the rows of fixed capture
# registers along the SRAM edge, which a blockage over them would fail in
# legalization.
proc mouth_bands {} {
    set block [ord::get_db_block]
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set capture_depth [expr {($::capture_rows + 1) * $row_height}]
    set core_ys {}
    foreach {x y} $::core_outline {
        lappend core_ys $y
    }
    set core_y0 [tcl::mathfunc::min {*}$core_ys]
    set core_y1 [tcl::mathfunc::max {*}$core_ys]

    set spans {}
    foreach channel $::channels {
        lassign $channel x0 x1 y0 y1
        set depth $::mouth_depth
        set side 0.0
        if {[lsearch -real $::busy_channels $x0] >= 0} {
            set depth $::busy_mouth_depth
            set side $::busy_mouth_side
        }
        lappend spans [list $x0 $x1 [expr {$y0 - $depth}] $y0]
        lappend spans [list $x0 $x1 $y1 [expr {$y1 + $depth}]]
        if {$side > 0} {
            foreach {side_x0 side_x1} [list [expr {$x0 - $side}] $x0 $x1 [expr {$x1 + $side}]] {
                lappend spans [list $side_x0 $side_x1 [expr {$y0 - $depth}] [expr {$y0 - $capture_depth}]]
                lappend spans [list $side_x0 $side_x1 [expr {$y1 + $capture_depth}] [expr {$y1 + $depth}]]
            }
        }
    }

    set bands {}
    foreach span $spans {
        lassign $span x0 x1 y0 y1
        set first [expr {int(ceil((max($y0, $core_y0) - $core_y0) / $row_height - 1e-6))}]
        set last  [expr {int(floor((min($y1, $core_y1) - $core_y0) / $row_height + 1e-6))}]
        if {$last > $first} {
            lappend bands [list $x0 [expr {$core_y0 + $first * $row_height}] \
                                $x1 [expr {$core_y0 + $last * $row_height}]]
        }
    }
    return $bands
}

# ============================================================================
# Regions
# ============================================================================

# Region of an instance name from its block prefix, or "" when unfenced
proc region_of {name} {
    if {[regexp -- $::seg_lane_pattern $name -> -> bit]} {
        return [dict get $::seg_lane_regions [expr {$bit / $::seg_lane_bits}]]
    }
    foreach {region blocks} $::region_blocks {
        foreach block $blocks {
            set stem [string map {[ \\[ ] \\] . \\.} $block]
            if {[regexp -- "^${stem}\[./\]" $name]} {
                return $region
            }
        }
    }
    return ""
}

# Region whose boxes hold a point in microns, or ""
proc region_at {x y} {
    foreach {region boxes} $::region_boxes {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return $region
            }
        }
    }
    return ""
}

# Region whose boxes lie nearest a point in microns
proc nearest_region {x y} {
    set nearest ""
    set least inf
    foreach {region boxes} $::region_boxes {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}]
            if {$distance < $least} {
                set least $distance
                set nearest $region
            }
        }
    }
    return $nearest
}

# Cells added by placement, repair or the tree belong to no group, and would
# be left in the channels. Each one joins the group of the fence it stands
# in, or of the nearest fence, which legalization then moves it into.
# An input port's buffer joins the group of the cells it drives instead:
# lane 0 and 1 buffers left over engine 3's box were legalized into its full
# north-east corner, and each port net climbed there and back.
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    set adopted 0
    set outside 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

        # Groups driven by an input port's buffer
        set from_port 0
        set driven {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$iterm isInputSignal] && [llength [$net getBTerms]] > 0} {
                set from_port 1
            }
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set group [[$load getInst] getGroup]
                    if {[$load isInputSignal] && $group ne "NULL"} {
                        lappend driven [$group getName]
                    }
                }
            }
        }
        set driven [lsort -unique $driven]

        if {$from_port && [llength $driven] == 1} {
            set region [lindex $driven 0]
        } else {
            set region [region_at $x $y]
        }
        if {$region eq ""} {
            set region [nearest_region $x $y]
            incr outside
        }
        [$block findGroup $region] addInst $inst
        incr adopted
    }
    puts "adopt_new_cells: $adopted cells joined a fence, $outside of them from outside"
}

# ============================================================================
# Connectivity
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Net that a tree of buffers and inverters is fed from, and whether it
# arrives inverted. A one-input cell with output X buffers, with Y inverts.
proc tree_root {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set inst [driver_of $net]
        if {$inst eq "NULL"} {
            break
        }
        set inputs {}
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                set output [[$iterm getMTerm] getName]
            }
        }
        if {[llength $inputs] != 1 || $output ni {X Y}} {
            break
        }
        set inverted [expr {$inverted ^ ($output eq "Y")}]
        set net [[lindex $inputs 0] getNet]
    }
    list $net $inverted
}

# ============================================================================
# Utilization
# ============================================================================

proc polygon_area {points} {
    set area 0.0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]]
                               - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
    }
    expr {abs($area) / 2}
}

proc overlap {a0 a1 b0 b1} {
    expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

# Row area of each region's boxes in um2
proc region_row_areas {} {
    set free [dict create]
    foreach {region boxes} $::region_boxes {
        dict set free $region 0.0
    }
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set rx0 [microns [$box xMin]]
        set ry0 [microns [$box yMin]]
        set rx1 [microns [$box xMax]]
        set ry1 [microns [$box yMax]]
        foreach {region boxes} $::region_boxes {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set area [expr {[overlap $rx0 $rx1 $x0 $x1] * [overlap $ry0 $ry1 $y0 $y1]}]
                dict set free $region [expr {[dict get $free $region] + $area}]
            }
        }
    }
    return $free
}

# Dict of region -> {cell area, row area, percent}, and core -> the same with
# the SRAMs counted as cells over the core outline. Each standard cell counts
# in the region that holds its centre.
proc utilization {} {
    set block [ord::get_db_block]
    set used [dict create]
    foreach {region boxes} $::region_boxes {
        dict set used $region 0.0
    }
    set free [region_row_areas]

    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set region [region_at [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                              [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {$region ne ""} {
            dict set used $region [expr {[dict get $used $region] + $area}]
        }
    }

    set report [dict create]
    set core [polygon_area $::core_outline]
    dict set report core [list $cell_area $core [expr {100.0 * $cell_area / $core}]]
    foreach {region boxes} $::region_boxes {
        set cells [dict get $used $region]
        set rows  [dict get $free $region]
        set percent [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
        dict set report $region [list $cells $rows $percent]
    }
    return $report
}

proc report_utilization {} {
    puts [format "%-12s %12s %12s %8s" region cells_um2 area_um2 percent]
    dict for {region figures} [utilization] {
        lassign $figures used free percent
        puts [format "%-12s %12.0f %12.0f %8.1f" $region $used $free $percent]
    }
}
