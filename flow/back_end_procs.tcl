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

# ============================================================================
# Hold padding
# ============================================================================

# Slack by pin of a report in end format
proc end_slacks {path_delay corner pins} {
    with_output_to_variable text [list report_checks -path_delay $path_delay -scene $corner \
        -to $pins -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4]
    set slacks [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}

# Smallest delay cell of the list that covers a hold need in ns, else the
# largest
proc pad_cell_for {need} {
    foreach {cell delay} $::pad_cells {
        if {$delay >= $need} {
            return [list $cell $delay]
        }
    }
    list $cell $delay
}

# Point in the rows behind the capture registers, across from a macro pin
proc pad_location {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [iterm_location $iterm] x y
    set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set step [expr {$::macro_halo + ($::capture_rows + 1) * $::row_height + $::pin_edge_depth / 2}]
    list $x [expr {$y > $centre ? $y + $step : $y - $step}]
}

# Point on top of a register pin, which legalizing moves to the nearest
# free site
proc pin_location {iterm} {
    iterm_location $iterm
}

# One delay cell on each net into the given pins that misses the hold margin
# at either corner, sized by the slow corner, where the SRAMs ask the most.
# The cell goes after the driver where every load misses, since a
# write_data bit feeds two A_DIN pins, and before the missing pins
# otherwise. The locate proc gives its place from each pin. Pins whose setup
# slack would not take the delay are left to hold repair. Returns the new
# cells.
proc pad_hold {patterns margin locate} {
    set block [ord::get_db_block]
    set ::row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set pins [get_pins -hierarchical $patterns]
    set slow_hold [end_slacks min slow $pins]
    set fast_hold [end_slacks min fast $pins]
    set setup     [end_slacks max slow $pins]

    set missing [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $slow_hold $name] || ![dict exists $fast_hold $name]} {
            continue
        }
        set slow [dict get $slow_hold $name]
        set fast [dict get $fast_hold $name]
        if {min($slow, $fast) >= $margin} {
            continue
        }
        set setup_slack [expr {[dict exists $setup $name] ? [dict get $setup $name] : inf}]
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend missing $net [list $pin [expr {$margin - $slow}] $setup_slack]
    }

    set added {}
    set skipped 0
    dict for {net entries} $missing {
        set need 0.0
        set least_setup inf
        set pad_pins {}
        set xs {}
        set ys {}
        foreach entry $entries {
            lassign $entry pin pin_need setup_slack
            set need [expr {max($need, $pin_need)}]
            set least_setup [expr {min($least_setup, $setup_slack)}]
            lappend pad_pins $pin
            lassign [$locate [sta::sta_to_db_pin $pin]] x y
            lappend xs $x
            lappend ys $y
        }
        lassign [pad_cell_for $need] cell delay
        if {$least_setup - $::pad_late * $delay < $::pad_setup_keep} {
            incr skipped
            continue
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
        if {[llength $loads] == [llength $pad_pins]} {
            set buffer [insert_buffer -buffer_cell $cell -net $net -location $location \
                            -buffer_name hold_pad -net_name hold_pad_net]
        } else {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pad_pins -location $location \
                            -buffer_name hold_pad -net_name hold_pad_net]
        }
        lappend added $buffer
    }
    puts "nets missing hold: [dict size $missing], padded [llength $added], left to repair $skipped"
    return $added
}

# ============================================================================
# Antenna diodes
# ============================================================================

# The SRAM abstract carries no antenna values either, so a wire into an SRAM
# input, or a wire from an SRAM output to a gate, could break the rule unseen.
# Each SRAM input net gets a diode across from its pin, and each gate that an
# SRAM output drives gets one beside its input. Tied pins are left out.
# Returns the SRAM input pins, by net, whose net has no diode.
proc add_sram_diodes {} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $::antenna_diode]
    set ::row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            # A tied pin has its tie cell's diffusion, or that of a buffer
            # behind it, a short wire away
            set driver [driver_of [lindex [tree_root $net] 0]]
            if {$driver ne "NULL" && [string match *tie* [[$driver getMaster] getName]]} {
                continue
            }
            set sites {}
            if {[$iterm isInputSignal]} {
                if {![has_diode $net]} {
                    set sites [list [pad_location $iterm]]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[$load getInst] isBlock] && [[[$load getInst] getMaster] getName] ne $::antenna_diode} {
                        lappend sites [pin_location $load]
                    }
                }
                if {[has_diode $net]} {
                    set sites {}
                }
            }
            # The read data nets are kept from buffering, which also bars new
            # connections: the mark is lifted for the diodes and set again
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach site $sites {
                lassign [point_in_fences {*}$site] fence_x fence_y
                set diode [odb::dbInst_create $block $diode_master sram_diode_[$net getId]_$added]
                [$diode findITerm A] connect $net
                $diode setLocation [dbu $fence_x] [dbu $fence_y]
                $diode setPlacementStatus PLACED
                incr added
            }
            $net setDoNotTouch $kept
        }
    }
    return $added
}

proc has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
            return 1
        }
    }
    return 0
}

# SRAM input pins, not tied, whose net holds no diode
proc sram_pins_without_diode {} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver [driver_of [lindex [tree_root $net] 0]]
            if {$driver ne "NULL" && [string match *tie* [[$driver getMaster] getName]]} {
                continue
            }
            if {![has_diode $net]} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $missing
}

# The block's abstract carries no antenna values, so a top-level wire into
# an input could break the rule unseen. Each input gets a diode beside its
# pin before routing. Returns the count.
proc add_input_diodes {} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $::antenna_diode]
    set diodes 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        lassign [point_in_fences [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] fence_x fence_y
        set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation [dbu $fence_x] [dbu $fence_y]
        $diode setPlacementStatus PLACED
        incr diodes
    }
    return $diodes
}
