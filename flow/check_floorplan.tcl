# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed or routed design against floorplan targets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

set failures 0

# A miss listed in signoff/pending under floorplan/ITEM is reported as
# pending and does not fail the check. A listed item that passes fails it, so
# the list is kept current.
set pending_file [file join [file dirname [info script]] .. signoff pending]
set pending_items {}
if {[file readable $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^floorplan/(\S+)\s} $line -> item]} {
            lappend pending_items $item
        }
    }
    close $handle
}
set pending_seen {}

proc result {item passed detail} {
    set listed [expr {[lsearch -exact $::pending_items $item] >= 0}]
    if {$listed} {
        lappend ::pending_seen $item
    }
    if {$passed && $listed} {
        set status FAIL
        set detail "$detail, but listed as pending"
        incr ::failures
    } elseif {$passed} {
        set status PASS
    } elseif {$listed} {
        set status OPEN
    } else {
        set status FAIL
        incr ::failures
    }
    puts [format "%-4s %-28s %s" $status $item $detail]
}

# An item that does not hold for this kind of database is still printed,
# with the reason, so that a routed run never reads as a silent pass
proc not_applied {item detail} {
    puts [format "%-4s %-28s %s" N/A $item $detail]
}

proc finish {} {
    foreach item $::pending_items {
        if {[lsearch -exact $::pending_seen $item] < 0} {
            puts [format "%-4s %-28s %s" FAIL $item "listed as pending, but not checked"]
            incr ::failures
        }
    }
    if {$::failures} {
        puts "CHECK FAIL ($::failures items)"
        exit 1
    }
    puts "CHECK PASS"
    exit 0
}

# ============================================================================
# Inputs
# ============================================================================

set database $::env(CHECK_DB)
if {![file readable $database]} {
    result input false "no database $database"
    finish
}
read_libraries
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A database with any routed signal wire is judged as routed
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set routed [expr {$routed_nets > 0}]
result input true [expr {$routed ? "$database, routed ($routed_nets nets with wires)" : "$database, placed"}]

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {[overlap $ax0 $ax1 $bx0 $bx1] > 0 && [overlap $ay0 $ay1 $by0 $by1] > 0}
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

set die_box [box_microns [$block getDieArea]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ============================================================================
# Utilization
# ============================================================================

set figures [utilization]
foreach {region bounds} $utilization_bounds {
    if {![dict exists $figures $region]} {
        result utilization:$region false "no figure"
        continue
    }
    lassign [dict get $figures $region] used area percent
    lassign $bounds low high
    if {$routed} {
        not_applied utilization:$region \
            [format "%.1f %%, bounds %d to %d hold for placement only" $percent $low $high]
        continue
    }
    result utilization:$region [expr {$percent >= $low && $percent <= $high}] \
        [format "%.1f %% (bounds %d to %d)" $percent $low $high]
}

# ============================================================================
# Macros
# ============================================================================

set macro_table [dict create]
foreach {bank x y orient} $macro_places {
    dict set macro_table $bank [list $x $y $orient]
}

result macro:count [expr {[llength $macros] == [dict size $macro_table]}] \
    "[llength $macros] SRAMs, [dict size $macro_table] planned"

set misplaced {}
set outside {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [box_microns [$inst getBBox]]
    if {![regexp {gen_bank\[([0-9]+)\]} $name -> bank] || ![dict exists $macro_table $bank]} {
        lappend misplaced "$name (no bank)"
        continue
    }
    lassign [dict get $macro_table $bank] x y orient
    set actual [$inst getOrient]
    if {$actual ni {R0 MX} || $actual ne $orient
            || abs([lindex $box 0] - $x) > 0.01 || abs([lindex $box 1] - $y) > 0.01} {
        lappend misplaced "bank $bank $actual at [lrange $box 0 1]"
    }
    lassign $box x0 y0 x1 y1
    lassign $die_box dx0 dy0 dx1 dy1
    if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1 || [boxes_overlap $box $notch_box]} {
        lappend outside "bank $bank"
    }
}
result macro:orientation [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join $misplaced ", "] : "R0 and MX as planned"}]
result macro:inside_die [expr {![llength $outside]}] \
    [expr {[llength $outside] ? [join $outside ", "] : "all clear of the notch"}]

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[boxes_overlap [box_microns [$a getBBox]] [box_microns [$b getBBox]]]} {
            lappend overlaps "[plain_name $a] / [plain_name $b]"
        }
    }
}
result macro:overlap [expr {![llength $overlaps]}] \
    [expr {[llength $overlaps] ? [join $overlaps ", "] : "none"}]

# ============================================================================
# Keep-outs
# ============================================================================

set keep_outs {}
foreach inst $macros {
    lappend keep_outs [grow [box_microns [$inst getBBox]] [expr {$macro_halo - 0.01}]]
}

set in_halo 0
set in_notch 0
set first_halo ""
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [box_microns [$inst getBBox]]
    if {[boxes_overlap $box $notch_box]} {
        incr in_notch
    }
    foreach keep_out $keep_outs {
        if {[boxes_overlap $box $keep_out]} {
            incr in_halo
            if {$first_halo eq ""} {
                set first_halo [plain_name $inst]
            }
            break
        }
    }
}
result keepout:halo [expr {$in_halo == 0}] \
    [expr {$in_halo ? "$in_halo cells, first $first_halo" : "no cell within $macro_halo um of an SRAM"}]

set rows_in_notch 0
foreach row [$block getRows] {
    if {[boxes_overlap [box_microns [$row getBBox]] $notch_box]} {
        incr rows_in_notch
    }
}
result keepout:notch [expr {$in_notch == 0 && $rows_in_notch == 0}] \
    "$in_notch cells and $rows_in_notch rows in the notch"

set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result placement:placed [expr {$unplaced == 0 && [llength $cells] > 0}] \
    "[llength $cells] cells, $unplaced unplaced"

# ============================================================================
# Rows
# ============================================================================

# Fill takes every site that no hard blockage overlaps, even partly, so the
# cells of a row run exactly over its open runs. A blockage with a density
# limit holds no site.
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Places in microns, twenty at most under the item
proc place_microns {dbu} {
    format %.2f [microns $dbu]
}

proc span_text {span} {
    if {$span eq ""} {
        return none
    }
    lassign $span x0 x1
    return "x [place_microns $x0] to [place_microns $x1]"
}

proc list_places {places} {
    foreach place [lrange $places 0 19] {
        puts [format "%-33s %s" "" $place]
    }
    if {[llength $places] > 20} {
        puts [format "%-33s %s" "" "and [expr {[llength $places] - 20}] more"]
    }
}

# Open runs and off-grid edges by row
set grid_x0 [[$block getCoreArea] xMin]
set open_runs [dict create]
set row_tops [dict create]
set vss_rails [dict create]
set off_grid [dict create]
set row_count 0
set run_count 0
foreach row [$block getRows] {
    incr row_count
    set box [$row getBBox]
    set rx0 [$box xMin]
    set ry0 [$box yMin]
    set rx1 [$box xMax]
    set ry1 [$box yMax]
    set width [[$row getSite] getWidth]
    set sites [$row getSiteCount]
    dict set row_tops $ry0 $ry1

    # The VSS rail is a row's bottom edge in R0 and its top edge in MX
    dict lappend vss_rails [expr {[$row getOrient] eq "MX" ? $ry1 : $ry0}] $ry0

    set touching {}
    foreach blockage $hard_blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 < $rx1 && $bx1 > $rx0 && $by0 < $ry1 && $by1 > $ry0} {
            lappend touching [list $bx0 $bx1]
        }
    }

    set spans {}
    foreach blockage $touching {
        lassign $blockage bx0 bx1
        lappend spans [list [expr {max(0, ($bx0 - $rx0) / $width)}] \
                            [expr {min($sites, ($bx1 - $rx0 + $width - 1) / $width)}]]
        # An edge inside or at the edge of another blockage ends no run
        set west_open 1
        set east_open 1
        foreach other $touching {
            lassign $other ox0 ox1
            if {$ox0 < $bx0 && $ox1 >= $bx0} {
                set west_open 0
            }
            if {$ox0 <= $bx1 && $ox1 > $bx1} {
                set east_open 0
            }
        }
        foreach x [list $bx0 $bx1] open [list $west_open $east_open] {
            if {$open && $x > $rx0 && $x < $rx1 && ($x - $grid_x0) % $width != 0} {
                dict lappend off_grid $x [list $ry0 $ry1]
            }
        }
    }

    set start 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span first last
        if {$first > $start} {
            incr run_count
            dict lappend open_runs $ry0 [list [expr {$rx0 + $start * $width}] [expr {$rx0 + $first * $width}]]
        }
        set start [expr {max($start, $last)}]
    }
    if {$start < $sites} {
        incr run_count
        dict lappend open_runs $ry0 [list [expr {$rx0 + $start * $width}] $rx1]
    }
}

# One place per edge
set grid_places {}
set cut_ends 0
foreach x [lsort -integer [dict keys $off_grid]] {
    set spans [dict get $off_grid $x]
    incr cut_ends [llength $spans]
    set y0 [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
    set y1 [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    lappend grid_places "x [place_microns $x], [llength $spans] rows from y [place_microns $y0] to [place_microns $y1]"
}
result rows:grid [expr {$row_count > 0 && $cut_ends == 0}] \
    [expr {$cut_ends ? "$cut_ends row ends at [llength $grid_places] blockage edges off the site grid"
           : "$row_count rows, every blockage edge across a row on the site grid"}]
list_places $grid_places

# Neighbouring row ends closer than pSD.b (0.31 um) plus the largest implant
# overhang on both sides, in whole sites (block plan, section 12.2)
set end_spacing 0.96
set spacing [dbu $end_spacing]

set end_places {}
set gap_places {}
foreach y [lsort -integer [dict keys $open_runs]] {
    set runs [lsort -integer -index 0 [dict get $open_runs $y]]
    for {set i 1} {$i < [llength $runs]} {incr i} {
        set x0 [lindex $runs $i-1 1]
        set x1 [lindex $runs $i 0]
        if {$x1 > $x0 && $x1 - $x0 < $spacing} {
            lappend gap_places "gap x [place_microns $x0] to [place_microns $x1], row y [place_microns $y]"
        }
    }

    set above [dict get $row_tops $y]
    if {![dict exists $open_runs $above]} {
        continue
    }
    set lower_ends [lsort -integer -unique [concat {*}$runs]]
    set upper_ends [lsort -integer -unique [concat {*}[dict get $open_runs $above]]]
    foreach lower $lower_ends {
        foreach upper $upper_ends {
            if {$lower != $upper && abs($lower - $upper) < $spacing} {
                lappend end_places "x [place_microns $lower] below, [place_microns $upper] above, rail y [place_microns $above]"
            }
        }
    }
}
set near_count [expr {[llength $end_places] + [llength $gap_places]}]
result rows:ends [expr {$row_count > 0 && $near_count == 0}] \
    [expr {$near_count ? "[llength $end_places] pairs of neighbouring row ends and [llength $gap_places] gaps in a row under $end_spacing um"
           : "$run_count open runs, neighbouring ends the same or $end_spacing um apart"}]
list_places [concat $end_places $gap_places]

# Along a VSS rail the tap implants of both rows meet, so the union of their
# open runs must leave no gap under the spacing and no piece of one site,
# whose implant falls under pSD.k (0.25 um2)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rail_places {}
foreach rail [lsort -integer [dict keys $vss_rails]] {
    set spans {}
    foreach y [lsort -integer -unique [dict get $vss_rails $rail]] {
        if {[dict exists $open_runs $y]} {
            lappend spans {*}[dict get $open_runs $y]
        }
    }
    set pieces {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $pieces] && $x0 <= [lindex $pieces end 1]} {
            lset pieces end 1 [expr {max($x1, [lindex $pieces end 1])}]
        } else {
            lappend pieces $span
        }
    }
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        lassign [lindex $pieces $i] x0 x1
        if {$x1 - $x0 < 2 * $site_width} {
            lappend rail_places "piece x [place_microns $x0] to [place_microns $x1], VSS rail y [place_microns $rail]"
        }
        if {$i > 0 && $x0 - [lindex $pieces $i-1 1] < $spacing} {
            lappend rail_places "gap x [place_microns [lindex $pieces $i-1 1]] to [place_microns $x0], VSS rail y [place_microns $rail]"
        }
    }
}
result rows:rails [expr {$row_count > 0 && [dict size $vss_rails] > 0 && ![llength $rail_places]}] \
    [expr {[llength $rail_places] ? "[llength $rail_places] gaps under $end_spacing um or one-site pieces along VSS rails"
           : "[dict size $vss_rails] VSS rails, no gap under $end_spacing um and no one-site piece"}]
list_places $rail_places

# Cells of a filled row against its open runs
set cell_spans [dict create]
set fill_count 0
if {$routed} {
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend cell_spans [$box yMin] [list [$box xMin] [$box xMax]]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fill_count
        }
    }
}
if {!$routed} {
    not_applied rows:fill "placed database, rows not yet filled"
} elseif {!$fill_count} {
    not_applied rows:fill "routed database without fill cells"
} else {
    set fill_places {}
    foreach y [lsort -integer [dict keys $row_tops]] {
        set filled {}
        if {[dict exists $cell_spans $y]} {
            foreach span [lsort -integer -index 0 [dict get $cell_spans $y]] {
                lassign $span x0 x1
                if {[llength $filled] && $x0 <= [lindex $filled end 1]} {
                    lset filled end 1 [expr {max($x1, [lindex $filled end 1])}]
                } else {
                    lappend filled $span
                }
            }
        }
        set runs [expr {[dict exists $open_runs $y] ? [lsort -integer -index 0 [dict get $open_runs $y]] : {}}]
        if {$filled ne $runs} {
            set i 0
            while {[lindex $filled $i] eq [lindex $runs $i]} {
                incr i
            }
            lappend fill_places "row y [place_microns $y], cells [span_text [lindex $filled $i]], open run [span_text [lindex $runs $i]]"
        }
    }
    result rows:fill [expr {$row_count > 0 && ![llength $fill_places]}] \
        [expr {[llength $fill_places] ? "[llength $fill_places] rows whose cells differ from their open runs"
               : "cells of every row exactly over its open runs"}]
    list_places $fill_places
}

# ============================================================================
# Regions
# ============================================================================

foreach {region boxes} $region_boxes {
    set group [$block findGroup $region]
    if {$group eq "NULL" && $routed} {
        not_applied fence:$region "no group, since the fences are removed before repair on routed timing"
        continue
    }
    if {$group eq "NULL"} {
        result fence:$region false "no group"
        continue
    }
    set members [$group getInsts]
    set strays 0
    foreach inst $members {
        set box [box_microns [$inst getBBox]]
        set inside 0
        foreach fence $boxes {
            lassign $fence fx0 fy0 fx1 fy1
            lassign $box x0 y0 x1 y1
            if {$x0 >= $fx0 - 0.01 && $y0 >= $fy0 - 0.01 && $x1 <= $fx1 + 0.01 && $y1 <= $fy1 + 0.01} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr strays
        }
    }
    result fence:$region [expr {[llength $members] > 0 && $strays == 0}] \
        "[llength $members] members, $strays outside"
}

# ============================================================================
# SRAM read path
# ============================================================================

# Capture registers sit within this distance of the A_DOUT pin they load from
set capture_reach 100.0

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [microns $x] [microns $y]
}

set farthest 0.0
set farthest_name ""
set captures 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [pin_xy $iterm] px py
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lreplace $nets end end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    lassign [pin_xy $load] x y
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    incr captures
                    if {$distance > $farthest} {
                        set farthest $distance
                        set farthest_name [plain_name $inst]
                    }
                } elseif {[llength [$inst getITerms]] <= 4} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
    }
}
result sram:capture_distance [expr {$captures > 0 && $farthest <= $capture_reach}] \
    [format "%d capture pins, farthest %.0f um from A_DOUT (%s)" $captures $farthest $farthest_name]

# ============================================================================
# Pins
# ============================================================================

# Sector outputs and the clock leave through the gaps of the SRAM row at the
# south edge, never under a macro.
set south_spans {}
foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$y0 <= 2 * $macro_halo} {
        lappend south_spans [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]]
    }
}

proc edge_of_port {name} {
    foreach {pattern spec} $::port_edges {
        if {![regexp "^(?:$pattern)\$" $name -> bit]} {
            continue
        }
        if {[llength $spec] == 1} {
            return $spec
        }
        foreach {edge low high} $spec {
            if {$bit >= $low && $bit <= $high} {
                return $edge
            }
        }
    }
    return ""
}

set wrong_side {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set edge [edge_of_port $name]
    set pins [$bterm getBPins]
    if {$edge eq "" || ![llength $pins]} {
        lappend wrong_side "$name (no edge or pin)"
        continue
    }
    lassign [dict get $edges $edge] ex0 ey0 ex1 ey1
    # Pins on the notch's edges stand back from it by the set inset
    set inset [expr {[string match notch_* $edge] ? $notch_pin_inset : 0.0}]
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            lassign [box_microns $shape] x0 y0 x1 y1
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            if {$ey0 == $ey1} {
                set on_edge [expr {(abs(abs($y0 - $ey0) - $inset) < 0.01 || abs(abs($y1 - $ey0) - $inset) < 0.01)
                                   && $cx >= $ex0 && $cx <= $ex1}]
            } else {
                set on_edge [expr {(abs(abs($x0 - $ex0) - $inset) < 0.01 || abs(abs($x1 - $ex0) - $inset) < 0.01)
                                   && $cy >= $ey0 && $cy <= $ey1}]
            }
            if {$on_edge && $edge eq "south"} {
                foreach span $south_spans {
                    if {$cx > [lindex $span 0] && $cx < [lindex $span 1]} {
                        set on_edge 0
                    }
                }
            }
            if {!$on_edge} {
                lappend wrong_side "$name off $edge"
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins $name
            }
        }
    }
}
result pins:sides [expr {$signal_ports > 0 && ![llength $wrong_side]}] \
    [expr {[llength $wrong_side] ? "[llength $wrong_side] wrong, first [lindex $wrong_side 0]" : "$signal_ports ports on their edges"}]

# ============================================================================
# Routing layers
# ============================================================================

set upper [lindex [split $signal_layers -] end]
result layers:settings [expr {$upper eq $top_signal_layer && $top_signal_layer eq "Metal5"}] \
    "signal layers $signal_layers"

set max_layer [$block getMaxRoutingLayer]
result layers:database [expr {$max_layer > 0 && $max_layer <= $top_level}] \
    "highest signal routing level $max_layer, $top_signal_layer is $top_level"

result layers:pins [expr {![llength $high_pins]}] \
    [expr {[llength $high_pins] ? "[llength $high_pins] pins above $top_signal_layer, first [lindex $high_pins 0]" : "no pin above $top_signal_layer"}]

# Routed wires: every segment, via and patch of each dbWire
set free_layer TopMetal2
set free_level [[$tech findLayer $free_layer] getRoutingLevel]

proc layer_level {layer} {
    if {$layer eq "NULL"} {
        return 0
    }
    $layer getRoutingLevel
}

# Lowest wire level and highest wire or via level of a dbWire
proc wire_levels {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set low 99
    set high 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set level [layer_level [[$decoder getTechVia] getTopLayer]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set level [layer_level [[$decoder getVia] getTopLayer]]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                   $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            set level [layer_level [$decoder getLayer]]
            set low [expr {min($low, $level)}]
        } else {
            continue
        }
        set high [expr {max($high, $level)}]
    }
    $decoder -delete
    list $low $high
}

# Highest routing level of a net's special wires, vias by their top layer
proc swire_level {net} {
    set high 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set level [layer_level [$via getTopLayer]]
            } else {
                set level [layer_level [$box getTechLayer]]
            }
            set high [expr {max($high, $level)}]
        }
    }
    return $high
}

proc level_name {level} {
    if {$level < 1 || $level == 99} {
        return none
    }
    [[[ord::get_db] getTech] findRoutingLayer $level] getName
}

set signal_low 99
set signal_high 0
set high_nets {}
set supply_on_free {}
set supply_high 0
foreach net [$block getNets] {
    set low 99
    set high [swire_level $net]
    if {[set wire [$net getWire]] ne "NULL"} {
        lassign [wire_levels $wire] low wire_high
        set high [expr {max($high, $wire_high)}]
    }
    if {[$net getSigType] in {POWER GROUND}} {
        set supply_high [expr {max($supply_high, $high)}]
        if {$high >= $free_level} {
            lappend supply_on_free [$net getName]
        }
        continue
    }
    set signal_low  [expr {min($signal_low, $low)}]
    set signal_high [expr {max($signal_high, $high)}]
    if {$high > $top_level} {
        lappend high_nets "[$net getName] on [level_name $high]"
    }
}

if {!$routed} {
    not_applied layers:signal_wires "placed database, no routed signal wire"
} else {
    result layers:signal_wires [expr {![llength $high_nets] && $signal_high > 0}] \
        [expr {[llength $high_nets] ? "[llength $high_nets] nets above $top_signal_layer, first [lindex $high_nets 0]"
               : "$routed_nets nets on [level_name $signal_low] to [level_name $signal_high]"}]
}
result layers:grid [expr {![llength $supply_on_free]}] \
    [expr {[llength $supply_on_free] ? "[join $supply_on_free ", "] on $free_layer"
           : "supply wires up to [level_name $supply_high], none on $free_layer"}]

# ============================================================================
# Scan
# ============================================================================

set plain_flops 0
set loose_enables 0
set scan_flops 0
set enable_net [[$block findBTerm $scan_enable_port] getNet]
# Spare flops are left out of the chains (block plan, section 11.5)
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    foreach {plain scan} $scan_twins {
        if {[string match $plain* $master]} {
            incr plain_flops
        } elseif {[string match $scan* $master]} {
            incr scan_flops
            if {[tree_root [[$inst findITerm SCE] getNet]] ne [list $enable_net 0]} {
                incr loose_enables
            }
        }
    }
}
result scan:flops [expr {$plain_flops == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, $plain_flops plain"
result scan:enable [expr {$loose_enables == 0}] \
    "$loose_enables scan flops with SCE off $scan_enable_port"

# ============================================================================
# Spare cells
# ============================================================================

# Clusters by name: spare_REGION_bBOX_cCOLUMN_rROW_CELL_INDEX, and the
# revision ties as spare_revision_CELL_INDEX
set cluster_cells [dict create]
foreach inst $cells {
    set name [$inst getName]
    if {[regexp {^(spare_.+_b[0-9]+_c[0-9]+_r[0-9]+)_(.+)_([0-9]+)$} $name -> cluster kind]} {
        dict lappend cluster_cells $cluster $inst
    } elseif {[string match spare_revision_* $name]} {
        dict lappend cluster_cells spare_revision $inst
    }
}

# Expected content of a grid cluster, ties from its input count
set expected [dict create]
set input_count 0
foreach {master count} $spare_cells {
    dict set expected $master $count
    set mterms 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne $spare_clock_pin} {
            incr mterms
        }
    }
    incr input_count [expr {$count * $mterms}]
}
dict set expected $spare_tie_low [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
dict set expected $spare_tie_high 1
set revision_expected [dict create {*}$revision_spares]

set clock_root [[$block findBTerm $spare_clock_port] getNet]
set loose_clocks 0
set incomplete {}
set loose_inputs 0
set driving_outputs 0
set centres {}
set by_region [dict create]
set by_kind [dict create]
set spare_count 0
dict for {cluster insts} $cluster_cells {
    set found [dict create]
    set xs 0.0
    set ys 0.0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        dict incr found $master
        dict incr by_kind $master
        incr spare_count
        set box [box_microns [$inst getBBox]]
        set xs [expr {$xs + ([lindex $box 0] + [lindex $box 2]) / 2}]
        set ys [expr {$ys + ([lindex $box 1] + [lindex $box 3]) / 2}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getName] eq $spare_clock_pin} {
                if {$net eq "NULL" || [lindex [tree_root $net] 0] ne $clock_root} {
                    incr loose_clocks
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                if {$driver eq "NULL" || ![string match *tielo* [[$driver getMaster] getName]]
                        || ![string match spare_* [$driver getName]]} {
                    incr loose_inputs
                }
            } elseif {$net ne "NULL"} {
                # A tie of the cluster drives spare inputs only
                foreach load [$net getITerms] {
                    if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} {
                        incr driving_outputs
                    }
                }
                if {[llength [$net getBTerms]]} {
                    incr driving_outputs
                }
            }
        }
    }
    set want [expr {$cluster eq "spare_revision" ? $revision_expected : $expected}]
    set short {}
    dict for {master count} $want {
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$have != $count} {
            lappend short "$master $have of $count"
        }
    }
    if {[llength $short]} {
        lappend incomplete "$cluster ([join $short ", "])"
    }
    set x [expr {$xs / [llength $insts]}]
    set y [expr {$ys / [llength $insts]}]
    lappend centres [list $x $y]
    if {$cluster ne "spare_revision"} {
        set region [region_at $x $y]
        if {$region eq ""} {
            set region [nearest_region $x $y]
        }
        dict incr by_region $region
    }
}

foreach {region boxes} $region_boxes {
    set count [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
    puts [format "%-4s %-28s %d clusters" INFO spares:region:$region $count]
}
dict for {master count} $by_kind {
    puts [format "%-4s %-28s %d" INFO spares:cell:$master $count]
}
set empty_regions {}
foreach {region boxes} $region_boxes {
    if {![dict exists $by_region $region]} {
        lappend empty_regions $region
    }
}
result spares:regions [expr {![llength $empty_regions] && [dict size $by_region] > 0}] \
    [expr {[llength $empty_regions] ? "no cluster in [join $empty_regions ", "]"
           : "[expr {[dict size $cluster_cells] - 1}] clusters and the revision ties, $spare_count cells"}]
result spares:content [expr {![llength $incomplete] && [dict exists $cluster_cells spare_revision]}] \
    [expr {[llength $incomplete] ? "[llength $incomplete] clusters short, first [lindex $incomplete 0]"
           : [dict exists $cluster_cells spare_revision] ? "every cluster complete" : "no revision ties"}]
result spares:tied [expr {$loose_inputs == 0 && $driving_outputs == 0 && $loose_clocks == 0 && $spare_count > 0}] \
    "$loose_inputs inputs not on a spare tie, $driving_outputs loads on spare outputs, $loose_clocks flop clocks off the $spare_clock_port tree"

# Distance from each standard cell to the nearest cluster centre, through
# bins one reach wide
set bins [dict create]
foreach centre $centres {
    lassign $centre x y
    dict lappend bins [list [expr {int(floor($x / $spare_reach))}] [expr {int(floor($y / $spare_reach))}]] $centre
}
set farthest 0.0
set farthest_name ""
set measured 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]]
            || [string match *decap* [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [box_microns [$inst getBBox]]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set bin_x [expr {int(floor($x / $spare_reach))}]
    set bin_y [expr {int(floor($y / $spare_reach))}]
    set nearest inf
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach centre [dict get $bins $key] {
                lassign $centre cx cy
                set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            }
        }
    }
    incr measured
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [plain_name $inst]
    }
}
result spares:reach [expr {$measured > 0 && $farthest <= $spare_reach}] \
    [format "%d cells, farthest %s from a cluster (%s), bound %.0f um" $measured \
        [expr {$farthest == inf ? "beyond [expr {$spare_reach}] um" : [format "%.1f um" $farthest]}] $farthest_name $spare_reach]

# ============================================================================
# SRAM input registers (design review DR-9)
# ============================================================================

# Every register in the logic cone of an SRAM control, address, data or mask
# pin must have its reset pin tied off. A reset edge near a write edge would
# otherwise move the macro input inside its hold window.
proc tied_high {net} {
    lassign [tree_root $net] root inverted
    if {$root eq "NULL" || [$root getSigType] eq "POWER"} {
        return 1
    }
    set driver [driver_of $root]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[$driver getMaster] getName]
    expr {([string match *tiehi* $master] && !$inverted) || ([string match *tielo* $master] && $inverted)}
}

set offenders {}
set registers 0
set visited [dict create]
set sram_pins {^A_(MEN|WEN|REN|ADDR|DIN|BM)(\[[0-9]+\])?$}
foreach macro $macros {
    set pending {}
    foreach iterm [$macro getITerms] {
        if {[regexp $sram_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        set inst [driver_of $net]
        if {$inst eq "NULL" || [dict exists $visited [$inst getName]]} {
            continue
        }
        dict set visited [$inst getName] 1
        if {[$inst findITerm CLK] ne "NULL"} {
            incr registers
            set reset [$inst findITerm RESET_B]
            if {$reset ne "NULL" && ![tied_high [$reset getNet]]} {
                lappend offenders [plain_name $inst]
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}
result dr9:sram_input_reset [expr {$registers > 0 && ![llength $offenders]}] \
    [expr {[llength $offenders] ? "[llength $offenders] on a reset net, first [lindex $offenders 0]" : "$registers registers, none on a reset net"}]

finish
