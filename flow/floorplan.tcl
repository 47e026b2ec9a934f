# ----------------------------------------------------------------------------
# floorplan.tcl: L-shaped outline, SRAMs, regions and pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

# ============================================================================
# Netlist and outline
# ============================================================================

read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
set block [ord::get_db_block]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $core_site

# ============================================================================
# Tracks and layers
# ============================================================================

lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.64 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0  -y_pitch 4.0  -x_offset 2.0  -y_offset 2.0

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# SRAMs
# ============================================================================

set macro_table [dict create]
foreach {bank x y orient} $macro_places {
    dict set macro_table $bank [list $x $y $orient]
}

set placed_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {gen_bank\[([0-9]+)\]} [plain_name $inst] -> bank]} {
        error "floorplan: no bank number in SRAM [plain_name $inst]"
    }
    lassign [dict get $macro_table $bank] x y orient
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend placed_banks $bank
}
if {[llength $placed_banks] != [dict size $macro_table]} {
    error "floorplan: found SRAMs of banks [lsort -integer $placed_banks] only"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Capture registers
# ============================================================================

# The read path leaves about 0.6 ns for the A_DOUT wire and skew, so every
# register loaded from A_DOUT is fixed in the rows beside its pin, at the
# width of its scan twin, nearest row first.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax]
                && [dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
            return $row
        }
    }
    return NULL
}

set captured 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} {
        continue
    }
    set macro_y0 [microns [[$macro getBBox] yMin]]
    set macro_y1 [microns [[$macro getBBox] yMax]]
    set pins_down [expr {[$macro getOrient] eq "R0"}]
    set taken [dict create]

    set loads {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend loads [list [microns $pin_x] [$load getInst]]
            }
        }
    }

    foreach entry [lsort -real -index 0 $loads] {
        lassign $entry pin_x register
        set master [$register getMaster]
        set width [microns [$master getWidth]]
        foreach {plain scan} $scan_twins {
            if {[regexp "^${plain}(\[0-9\]+)\$" [$master getName] -> drive]} {
                set width [microns [[[ord::get_db] findMaster $scan$drive] getWidth]]
            }
        }
        set x [expr {round(($pin_x - $width / 2) / $site_width) * $site_width}]
        for {set step 0} {$step < $capture_rows} {incr step} {
            if {$pins_down} {
                set y [expr {$macro_y0 - $macro_halo - ($step + 1) * $row_height}]
            } else {
                set y [expr {$macro_y1 + $macro_halo + $step * $row_height}]
            }
            set row [row_at $x [expr {$y + $row_height / 2}]]
            if {$row eq "NULL"} {
                continue
            }
            set row_y [microns [[$row getBBox] yMin]]
            set clear 1
            set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
            foreach span $spans {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clear 0
                }
            }
            if {$clear} {
                dict lappend taken $row_y [list $x [expr {$x + $width}]]
                $register setOrient [$row getOrient]
                $register setLocation [dbu $x] [dbu $row_y]
                $register setPlacementStatus FIRM
                incr captured
                break
            }
        }
    }
}
puts "capture registers fixed beside their SRAM pins: $captured"

# ============================================================================
# Regions
# ============================================================================

# Inclusive fences keep each block in its region and still let repair and
# clock buffers stand anywhere.
foreach {region boxes} $region_boxes {
    set fence [odb::dbRegion_create $block $region]
    $fence setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $fence [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    odb::dbGroup_create $fence $region
}

# Registers keep their block's name through synthesis, most gates do not
# (_123_). A gate joins the region that most of its neighbours on small nets
# belong to, pass by pass outward from the registers.
set region_of_inst [dict create]
set open_insts {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    set name [plain_name $inst]
    set region [region_of $name]
    if {$region ne ""} {
        dict set region_of_inst [$inst getName] $region
    } elseif {[regexp {^[A-Za-z]\w*(\[[0-9]+\])?[./]} $name]} {
        dict set region_of_inst [$inst getName] outside
    } else {
        lappend open_insts $inst
    }
}

set voted_insts {}
for {set pass 1} {$pass <= $spread_passes && [llength $open_insts]} {incr pass} {
    set joined [dict create]
    set still_open {}
    foreach inst $open_insts {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set neighbours [$net getITerms]
            if {[llength $neighbours] > $spread_fanout} {
                continue
            }
            foreach other $neighbours {
                set other_name [[$other getInst] getName]
                if {[dict exists $region_of_inst $other_name]} {
                    dict incr votes [dict get $region_of_inst $other_name]
                }
            }
        }
        if {[dict size $votes] == 0} {
            lappend still_open $inst
            continue
        }
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
        dict set joined [$inst getName] [lindex $ranked 0]
    }
    if {[dict size $joined] == 0} {
        break
    }
    set region_of_inst [dict merge $region_of_inst $joined]
    lappend voted_insts {*}[dict keys $joined]
    set open_insts $still_open
    puts [format "region spread pass %d: %d gates placed, %d open" \
        $pass [dict size $joined] [llength $open_insts]]
}

# ============================================================================
# Region refinement
# ============================================================================

# The vote counts neighbours, not nets. A mux between the frame buffers of two
# engines then often lands beside the buffer it does not serve, and both its
# input and its output cross an SRAM row. Each voted gate moves to the region
# that leaves the fewest of its nets spanning more than one region.
array set net_regions {}
set gate_nets [dict create]
set output_net [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $spread_fanout} {
        continue
    }
    set id [$net getId]
    set net_regions($id) [dict create]
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $region_of_inst $name]} {
            set region [dict get $region_of_inst $name]
        } elseif {[$inst isBlock]} {
            set region [region_of [plain_name $inst]]
        } else {
            continue
        }
        dict incr net_regions($id) $region
        dict lappend gate_nets $name $id
        if {[$iterm isOutputSignal]} {
            dict set output_net $name $id
        }
    }
}

proc cut_nets {} {
    set cut 0
    foreach id [array names ::net_regions] {
        if {[dict size $::net_regions($id)] > 1} {
            incr cut
        }
    }
    return $cut
}

# Change in the count of spanning nets, as a gain, for each region that a
# gate could move to
proc move_gains {name} {
    set nets [dict get $::gate_nets $name]
    set from [dict get $::region_of_inst $name]
    set alone 0
    set present [dict create]
    foreach id $nets {
        if {[dict get $::net_regions($id) $from] == 1} {
            incr alone
        }
        foreach region [dict keys $::net_regions($id)] {
            dict incr present $region
        }
    }
    set gains [dict create]
    dict for {region count} $present {
        if {$region ni [list $from outside ""]} {
            dict set gains $region [expr {$alone - [llength $nets] + $count}]
        }
    }
    return $gains
}

# Gain of moving a group of gates of one region together, for each region
# that a net of the group reaches
proc group_gains {names} {
    set from [dict get $::region_of_inst [lindex $names 0]]
    set pins [dict create]
    foreach name $names {
        foreach id [dict get $::gate_nets $name] {
            dict incr pins $id
        }
    }
    set targets {}
    dict for {id count} $pins {
        foreach region [dict keys $::net_regions($id)] {
            if {$region ni [list $from outside ""]} {
                lappend targets $region
            }
        }
    }
    set gains [dict create]
    foreach region [lsort -unique $targets] {
        set gain 0
        dict for {id count} $pins {
            set regions $::net_regions($id)
            set before [expr {[dict size $regions] > 1}]
            dict incr regions $from -$count
            if {[dict get $regions $from] == 0} {
                dict unset regions $from
            }
            dict incr regions $region $count
            incr gain [expr {$before - ([dict size $regions] > 1)}]
        }
        dict set gains $region $gain
    }
    return $gains
}

proc move_gate {name to} {
    set from [dict get $::region_of_inst $name]
    foreach id [dict get $::gate_nets $name] {
        dict incr ::net_regions($id) $from -1
        if {[dict get $::net_regions($id) $from] == 0} {
            dict unset ::net_regions($id) $from
        }
        dict incr ::net_regions($id) $to
    }
    dict set ::region_of_inst $name $to
}

# Voted gates by output net, for the gates that feed one other gate alone
set driver_of_net [dict create]
foreach name $voted_insts {
    if {[dict exists $output_net $name]} {
        dict set driver_of_net [dict get $output_net $name] $name
    }
}

set cut_before [cut_nets]
for {set pass 1} {$pass <= $refine_passes} {incr pass} {
    set moved 0
    foreach name $voted_insts {
        if {![dict exists $gate_nets $name]} {
            continue
        }
        set from [dict get $region_of_inst $name]
        # On a tie the gate follows the loads of its output, so that a path
        # crosses between regions once on the way to its register rather
        # than out and back
        set follow ""
        if {[dict exists $output_net $name]} {
            set loads [dict get $net_regions([dict get $output_net $name])]
            dict incr loads $from -1
            set most 0
            dict for {region count} $loads {
                if {$count > $most} {
                    set follow $region
                    set most $count
                }
            }
        }
        set best ""
        set best_gain 0
        dict for {region gain} [move_gains $name] {
            if {$gain > $best_gain || ($gain == 0 && $best eq "" && $region eq $follow)} {
                set best $region
                set best_gain $gain
            }
        }
        # A gate and the gates that feed it alone move together where it
        # gains nothing alone. A read mux gate with one input from the input
        # strip otherwise stayed there with its feeder, while its other inputs
        # and its load sat in the top row 2.5 mm away.
        set members [list $name]
        if {$best eq ""} {
            set group [list $name]
            foreach id [lsort -unique [dict get $gate_nets $name]] {
                if {![dict exists $driver_of_net $id]} {
                    continue
                }
                set driver [dict get $driver_of_net $id]
                if {$driver ne $name && [dict get $region_of_inst $driver] eq $from
                        && [tcl::mathop::+ {*}[dict values $net_regions($id)]] == 2} {
                    lappend group $driver
                }
            }
            if {[llength $group] > 1} {
                dict for {region gain} [group_gains $group] {
                    if {$gain > $best_gain} {
                        set best $region
                        set best_gain $gain
                        set members $group
                    }
                }
            }
        }
        if {$best eq ""} {
            continue
        }
        foreach member $members {
            move_gate $member $best
            incr moved
        }
    }
    puts "region refinement pass $pass: $moved gates moved"
    if {$moved == 0} {
        break
    }
}
puts "nets spanning regions: $cut_before before refinement, [cut_nets] after"

# ============================================================================
# Region balance
# ============================================================================

# Cell area of each region against its row area, less the blocked rows of
# the mouth bands, which take up to a fifth of an engine row. A region fuller
# than the whole by more than the tolerance hands gates to a less full
# neighbour, where the move leaves the count of spanning nets as it is.
set row_areas [region_row_areas]
set blocked_share [expr {1.0 - [mouth_open_share]}]
foreach {region boxes} $region_boxes {
    set blocked 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach band [mouth_bands] {
            lassign $band bx0 by0 bx1 by1
            set blocked [expr {$blocked + [overlap $x0 $x1 $bx0 $bx1] * [overlap $y0 $y1 $by0 $by1]}]
        }
    }
    dict set row_areas $region [expr {[dict get $row_areas $region] - $blocked_share * $blocked}]
}
set cell_areas [dict create]
foreach {region boxes} $region_boxes {
    dict set cell_areas $region 0.0
}
set gate_area [dict create]
dict for {name region} $region_of_inst {
    if {$region eq "outside"} {
        continue
    }
    set master [[$block findInst $name] getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set gate_area $name $area
    dict set cell_areas $region [expr {[dict get $cell_areas $region] + $area}]
}

proc fill {region} {
    expr {100.0 * [dict get $::cell_areas $region] / [dict get $::row_areas $region]}
}

set total_cells 0.0
set total_rows 0.0
foreach {region boxes} $region_boxes {
    set total_cells [expr {$total_cells + [dict get $cell_areas $region]}]
    set total_rows  [expr {$total_rows + [dict get $row_areas $region]}]
}
set fill_target [expr {100.0 * $total_cells / $total_rows + $balance_tolerance}]

set balanced 0
for {set pass 1} {$pass <= $refine_passes} {incr pass} {
    set moved 0
    foreach name $voted_insts {
        if {![dict exists $gate_nets $name]} {
            continue
        }
        set from [dict get $region_of_inst $name]
        if {[fill $from] <= $fill_target} {
            continue
        }
        set best ""
        dict for {region gain} [move_gains $name] {
            if {$gain == 0 && [fill $region] < $fill_target - $balance_tolerance
                    && ($best eq "" || [fill $region] < [fill $best])} {
                set best $region
            }
        }
        if {$best eq ""} {
            continue
        }
        set area [dict get $gate_area $name]
        dict set cell_areas $from [expr {[dict get $cell_areas $from] - $area}]
        dict set cell_areas $best [expr {[dict get $cell_areas $best] + $area}]
        move_gate $name $best
        incr moved
    }
    incr balanced $moved
    if {$moved == 0} {
        break
    }
}
puts [format "region balance: %d gates moved, target %.1f %%, nets spanning regions %d" \
    $balanced $fill_target [cut_nets]]
foreach {region boxes} $region_boxes {
    puts [format "region fill %-12s %9.0f um2 of %9.0f um2  %5.1f %%" $region \
        [dict get $cell_areas $region] [dict get $row_areas $region] [fill $region]]
}

# Fixed capture registers stay out of the groups, since their rows may lie
# just outside the region boxes.
set members [dict create]
dict for {name region} $region_of_inst {
    set inst [$block findInst $name]
    if {$region ne "outside" && [$inst getPlacementStatus] ne "FIRM"} {
        [$block findGroup $region] addInst $inst
        dict incr members $region
    }
}
foreach {region boxes} $region_boxes {
    if {![dict exists $members $region]} {
        error "floorplan: no instance matches region $region"
    }
    puts [format "region %-12s %7d instances" $region [dict get $members $region]]
}

# ============================================================================
# Pins
# ============================================================================

# Expands name[a:b] into single bits in that order
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> stem first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$stem\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

set pin_count 0
foreach {edge first last names} $pin_rows {
    lassign [dict get $edges $edge] x0 y0 x1 y1 inward
    set ports [expand_ports $names]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    set inset [expr {[string match notch_* $edge] ? $notch_pin_inset : 0.0}]
    set offset [expr {$inward * ($inset + $pin_depth / 2)}]
    foreach port $ports {
        set along [expr {$first + $index * $step}]
        if {$y0 == $y1} {
            set location [list [snap $along $pitch_x] [expr {$y0 + $offset}]]
            place_pin -pin_name $port -layer $pin_layer_horizontal_edge \
                -location $location -pin_size [list 0.2 $pin_depth]
        } else {
            set location [list [expr {$x0 + $offset}] [snap $along $pitch_y]]
            place_pin -pin_name $port -layer $pin_layer_vertical_edge \
                -location $location -pin_size [list $pin_depth 0.2]
        }
        incr index
        incr pin_count
    }
}

set port_count [llength [$block getBTerms]]
if {$pin_count != $port_count} {
    error "floorplan: placed $pin_count pins for $port_count ports"
}

save_stage floorplan
