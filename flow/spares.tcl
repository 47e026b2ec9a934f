# ----------------------------------------------------------------------------
# spares.tcl: spare-cell clusters on a grid over the regions
# ----------------------------------------------------------------------------

# Sourced by place.tcl after scan stitching, so the spare flops join no chain.
# Legalization follows in place.tcl.

set block [ord::get_db_block]
set db    [ord::get_db]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_y0 [microns [[$block getCoreArea] yMin]]

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Full blockages, which a grid point must leave
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        lappend blocked [box_microns [$blockage getBBox]]
    }
}

proc point_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Rows for a cluster near y inside y0..y1: two open rows side by side where
# there are, else the nearest open row alone, as in a mouth band where one
# row in six is open
proc row_open {row} {
    expr {![point_blocked $::grid_x [expr {$::core_y0 + ($row + 0.5) * $::row_height}]]}
}

proc open_rows {x y y0 y1} {
    set ::grid_x $x
    set row   [expr {int(floor(($y - $::core_y0) / $::row_height))}]
    set first [expr {int(ceil(($y0 - $::core_y0) / $::row_height))}]
    set last  [expr {int(floor(($y1 - $::core_y0) / $::row_height)) - 1}]
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
            if {$candidate < $first || $candidate > $last || ![row_open $candidate]} {
                continue
            }
            if {$candidate < $last && [row_open [expr {$candidate + 1}]]} {
                return [list $candidate [expr {$candidate + 1}]]
            }
            if {$candidate > $first && [row_open [expr {$candidate - 1}]]} {
                return [list [expr {$candidate - 1}] $candidate]
            }
            return [list $candidate]
        }
    }
    error "spares: no open row near ($x, $y)"
}

proc row_orient {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    return R0
}

# New instances of a cluster, named from its prefix
proc create_cells {prefix masters} {
    set insts {}
    foreach {master count} $masters {
        for {set index 0} {$index < $count} {incr index} {
            set kind [string map {sg13g2_ ""} $master]
            set inst [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_${kind}_$index]
            if {$inst eq "NULL"} {
                error "spares: cannot create ${prefix}_${kind}_$index"
            }
            lappend insts $inst
        }
    }
    return $insts
}

# Instances in the given rows, centred on x, which legalization then moves
# to free sites
proc place_cells {insts x rows} {
    set widths 0.0
    foreach inst $insts {
        set widths [expr {$widths + [microns [[$inst getMaster] getWidth]]}]
    }
    set count [llength $rows]
    set filled [lrepeat $count 0.0]
    foreach inst $insts {
        set side 0
        for {set index 1} {$index < $count} {incr index} {
            if {[lindex $filled $index] < [lindex $filled $side]} {
                set side $index
            }
        }
        set y [expr {$::core_y0 + [lindex $rows $side] * $::row_height}]
        set left [expr {$x - $widths / (2 * $count) + [lindex $filled $side]}]
        $inst setOrient [row_orient [dbu $y]]
        $inst setLocation [dbu $left] [dbu $y]
        $inst setPlacementStatus PLACED
        lset filled $side [expr {[lindex $filled $side] + [microns [[$inst getMaster] getWidth]]}]
    }
}

# Ties every input of the instances low, at most spare_tie_fanout pins a tie
proc tie_inputs {prefix insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getName] eq $::spare_clock_pin} {
                $iterm connect $::clock_net
            } else {
                lappend pins $iterm
            }
        }
    }
    set ties {}
    set tie_master [$::db findMaster $::spare_tie_low]
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set index [llength $ties]
        set tie [odb::dbInst_create $::block $tie_master ${prefix}_tielo_$index]
        set net [odb::dbNet_create $::block ${prefix}_low_$index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }
    return $ties
}

# ============================================================================
# Grid over the regions
# ============================================================================

set clock_net [[$block findBTerm $spare_clock_port] getNet]
set clusters 0
set spare_insts {}
set by_region [dict create]
foreach region [$block getRegions] {
    set name [$region getName]
    set group [$block findGroup $name]
    set box_index 0
    foreach boundary [$region getBoundaries] {
        lassign [box_microns $boundary] x0 y0 x1 y1
        set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch - 1e-6))}]
        set rows    [expr {int(ceil(($y1 - $y0) / $spare_pitch - 1e-6))}]
        set pitch_x [expr {($x1 - $x0) / $columns}]
        set pitch_y [expr {($y1 - $y0) / $rows}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
                set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
                set prefix spare_${name}_b${box_index}_c${column}_r${row}
                set cells [create_cells $prefix $spare_cells]
                set ties [tie_inputs $prefix $cells]
                lappend ties {*}[create_cells $prefix [list $spare_tie_high 1]]
                place_cells [concat $cells $ties] $x [open_rows $x $y $y0 $y1]
                foreach inst [concat $cells $ties] {
                    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
                        $inst setDoNotTouch 1
                    }
                    if {$group ne "NULL"} {
                        $group addInst $inst
                    }
                    lappend spare_insts $inst
                }
                dict incr by_region $name
                incr clusters
            }
        }
        incr box_index
    }
}

# ============================================================================
# Revision ties
# ============================================================================

set revision_cells [get_cells $revision_pattern]
if {[llength $revision_cells] != 8} {
    error "spares: [llength $revision_cells] revision cells, 8 expected"
}
set xs {}
set ys {}
foreach cell $revision_cells {
    set inst [sta::sta_to_db_inst $cell]
    $inst setDoNotTouch 1
    lassign [$inst getLocation] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
}
set revision_x [expr {[tcl::mathop::+ {*}$xs] / 8.0}]
set revision_y [expr {[tcl::mathop::+ {*}$ys] / 8.0}]
set revision_group [$block findGroup [region_at $revision_x $revision_y]]
set revision_rows [open_rows $revision_x $revision_y [expr {$revision_y - 60}] [expr {$revision_y + 60}]]
set revision_ties [create_cells spare_revision $revision_spares]
place_cells $revision_ties $revision_x $revision_rows
foreach inst $revision_ties {
    $inst setDoNotTouch 1
    if {$revision_group ne "NULL"} {
        $revision_group addInst $inst
    }
    lappend spare_insts $inst
}

# ============================================================================
# Report
# ============================================================================

set by_kind [dict create]
set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    dict incr by_kind [$master getName]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $report_dir/spares.txt w]
puts $report [format "clusters %d, spare cells %d, area %.1f um2" $clusters [llength $spare_insts] $spare_area]
puts $report [format "revision ties at (%.1f, %.1f) um" $revision_x $revision_y]
dict for {name count} $by_region {
    puts $report [format "region %-12s clusters %d" $name $count]
}
dict for {master count} $by_kind {
    puts $report [format "cell   %-18s %d" $master $count]
}
close $report
puts [format "spares: %d clusters, %d cells, %.1f um2" $clusters [llength $spare_insts] $spare_area]

global_connect
