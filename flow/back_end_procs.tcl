# ----------------------------------------------------------------------------
# back_end_procs.tcl: procedures of the stages after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Libraries and stages
# ============================================================================

proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
    foreach corner $::corners {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Every stage after the tree reads the constraints with the built tree, so
# that the port budgets count from the real mean arrival
proc open_corner_stage {stage {tree_built 1}} {
    read_corner_libraries
    read_db $::build_dir/$stage/$::design_name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ============================================================================
# Clock network
# ============================================================================

# One-input cell with output X or Y, as clock buffers and inverters are
proc is_repeater {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        }
    }
    expr {$inputs == 1 && $output in {X Y}}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets of the repeater tree below a root net, up to the first gate or
# register, as a list of {net inverted level}
proc repeater_nets {root} {
    set found [list [list $root 0 0]]
    set queue [list [list $root 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst isBlock] || ![is_repeater $inst]} {
                continue
            }
            set output [output_iterm $inst]
            set next [$output getNet]
            if {$next eq "NULL"} {
                continue
            }
            set flip [expr {$inverted ^ ([[$output getMTerm] getName] eq "Y")}]
            set item [list $next $flip [expr {$level + 1}]]
            lappend found $item
            lappend queue $item
        }
    }
    return $found
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Rising clock arrival at a pin in a corner, midway between early and late
# as the port budgets count it, in ns; "" if the clock does not reach the pin
# upright
proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [microns $x] [microns $y]
}

# ============================================================================
# Placement
# ============================================================================

# Point inside the fences nearest a point, a little in from the box edge, so
# that legalizing moves a new cell only a few sites
proc point_in_fences {x y} {
    set best ""
    set least inf
    foreach {region boxes} $::region_boxes {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set inside_x [expr {min(max($x, $x0 + 5.0), $x1 - 5.0)}]
            set inside_y [expr {min(max($y, $y0 + 5.0), $y1 - 5.0)}]
            set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
            if {$distance < $least} {
                set least $distance
                set best [list $inside_x $inside_y]
            }
        }
    }
    return $best
}

# ============================================================================
# Reports
# ============================================================================

# Markers in a router DRC report
proc count_markers {report} {
    if {![file readable $report]} {
        error "no DRC report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Worst and total slack, setup at the slow corner and hold at both
proc report_corner_slack {label} {
    foreach {side corner} {max slow min fast min slow} {
        set worst [worst_slack -$side -scene $corner]
        set total [total_negative_slack -$side -scene $corner]
        puts [format "%-10s %-5s %-5s wns %8.3f tns %10.3f" $label $side $corner $worst $total]
    }
}
