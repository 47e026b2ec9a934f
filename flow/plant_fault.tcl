# ----------------------------------------------------------------------------
# plant_fault.tcl: one known fault in a copy of a layout stage
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

set stage [expr {[info exists ::env(FAULT_STAGE)] ? $::env(FAULT_STAGE) : "place"}]
open_stage $stage
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set fault $::env(FAULT)

set macro ""
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set macro $inst
        break
    }
}

switch -- $fault {
    macro_rotated {
        $macro setPlacementStatus PLACED
        $macro setOrient R90
        $macro setPlacementStatus FIRM
        puts "plant_fault: [plain_name $macro] turned to R90"
    }
    sram_input_reset {
        # An address register of the first SRAM takes the core reset, which
        # any register with a live reset pin is found on.
        lassign [tree_root [[$macro findITerm {A_ADDR[0]}] getNet]] net
        set address_register [driver_of $net]
        set reset_net ""
        foreach inst [$block getInsts] {
            set pin [$inst findITerm RESET_B]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
                continue
            }
            lassign [tree_root [$pin getNet]] root
            set driver [driver_of $root]
            if {$driver eq "NULL" || ![string match *tie* [[$driver getMaster] getName]]} {
                set reset_net [$pin getNet]
                break
            }
        }
        [$address_register findITerm RESET_B] connect $reset_net
        puts "plant_fault: [plain_name $address_register] reset from [$reset_net getName]"
    }
    high_wire {
        # A 20 um segment on TopMetal2 joins the dbWire of the first routed
        # signal net, from the corner of that wire's box
        set layer [$tech findLayer TopMetal2]
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                break
            }
        }
        set wire [$net getWire]
        set box [$wire getBBox]
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint [$box xMin] [$box yMin]
        $encoder addPoint [expr {[$box xMin] + [dbu 20.0]}] [$box yMin]
        $encoder end
        $encoder -delete
        puts "plant_fault: [$net getName] has a segment on TopMetal2"
    }
    sram_clock_late {
        # The buffer that drives the clock pin of the first SRAM becomes the
        # slowest delay cell, which holds that pin back from its early branch
        set branch_net [[$macro findITerm A_CLK] getNet]
        set branch_buffer [driver_of $branch_net]
        set old_master [[$branch_buffer getMaster] getName]
        $branch_buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        puts "plant_fault: [plain_name $macro] A_CLK on [$branch_net getName], driven by [plain_name $branch_buffer], now sg13g2_dlygate4sd3_1 for $old_master"
    }
    sram_read_slow {
        # Three delay cells go between A_DOUT[0] of the first SRAM and its
        # capture register, placed at the register. One alone leaves slack.
        set dout_net [[$macro findITerm {A_DOUT[0]}] getNet]
        set capture ""
        foreach load [$dout_net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
                set capture $load
                break
            }
        }
        $dout_net setDoNotTouch 0
        $capture disconnect
        set box [[$capture getInst] getBBox]
        set net $dout_net
        foreach index {0 1 2} {
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] plant_read_delay_$index]
            [$delay findITerm A] connect $net
            set net [odb::dbNet_create $block plant_read_delay_net_$index]
            [$delay findITerm X] connect $net
            $delay setLocation [$box xMin] [$box yMin]
            $delay setPlacementStatus PLACED
        }
        $capture connect $net
        puts "plant_fault: three sg13g2_dlygate4sd3_1 between [plain_name $macro] A_DOUT\[0\] and [plain_name [$capture getInst]]"
    }
    spare_cluster_removed {
        # Every cell of one cluster in the middle of engine 3 goes, with its
        # tie nets
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match spare_engine_3_b0_c2_r1_* [$inst getName]]} {
                $inst setDoNotTouch 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                        $net setDoNotTouch 0
                        $iterm disconnect
                        if {![llength [$net getITerms]]} {
                            odb::dbNet_destroy $net
                        }
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        if {!$removed} {
            error "plant_fault: no cluster spare_engine_3_b0_c2_r1"
        }
        puts "plant_fault: cluster spare_engine_3_b0_c2_r1 removed, $removed cells"
    }
    row_end_offgrid {
        # The blocked runs of the busy channel's mouth bands go back to the
        # west edge of release 2.0, a third of a site off the grid, while
        # the side bands beside them keep theirs
        set busy_x0 [lindex $busy_channels 0]
        set channel_boxes {}
        foreach channel $channels {
            lassign $channel x0 x1 y0 y1
            lappend channel_boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
            if {$x0 == $busy_x0} {
                set busy_x1 $x1
            }
        }
        set moved 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box xMin] != [dbu $busy_x0] || [$box xMax] != [dbu $busy_x1] || $corners in $channel_boxes} {
                continue
            }
            odb::dbBlockage_destroy $blockage
            lset corners 0 [dbu 964.64]
            odb::dbBlockage_create $block {*}$corners
            incr moved
        }
        if {!$moved} {
            error "plant_fault: no mouth band blockage at x $busy_x0"
        }
        puts "plant_fault: $moved blocked runs of the busy channel mouths from x 964.64"
    }
    rail_one_site_piece {
        # The widest hard blockage over three rows gets a hole of one
        # site on the site grid at its middle, through its whole height, so
        # that the rows inside it keep one-site pieces along their VSS rails,
        # far from any other open site; rows:ends also counts the two ends
        # of each such run against those of the run above
        set row [lindex [$block getRows] 0]
        set site [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
        set grid_x0 [[$block getCoreArea] xMin]
        set hard {}
        foreach blockage [$block getBlockages] {
            if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
                lappend hard $blockage
            }
        }
        set chosen ""
        set chosen_width 0
        foreach blockage $hard {
            set box [$blockage getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            if {$width < 8 * $site || [$box yMax] - [$box yMin] < 2 * $row_height || $width <= $chosen_width} {
                continue
            }
            set hole_x0 [expr {$grid_x0 + (([$box xMin] + [$box xMax]) / 2 - $grid_x0) / $site * $site}]
            set hole_x1 [expr {$hole_x0 + $site}]
            set covered 0
            foreach other $hard {
                set obox [$other getBBox]
                if {$other ne $blockage && [$obox xMin] < $hole_x1 && [$obox xMax] > $hole_x0 \
                        && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
                    set covered 1
                    break
                }
            }
            # Three rows inside it under the hole, so that two of them
            # share a VSS rail
            set rows_inside 0
            foreach row [$block getRows] {
                set rbox [$row getBBox]
                if {[$rbox xMin] <= $hole_x0 && [$rbox xMax] >= $hole_x1 \
                        && [$rbox yMin] >= [$box yMin] && [$rbox yMax] <= [$box yMax]} {
                    incr rows_inside
                }
            }
            if {!$covered && $rows_inside >= 3} {
                set chosen [list $blockage $hole_x0 $hole_x1]
                set chosen_width $width
            }
        }
        if {$chosen eq ""} {
            error "plant_fault: no hard blockage of three rows and eight sites to cut"
        }
        lassign $chosen blockage hole_x0 hole_x1
        set box [$blockage getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbBlockage_destroy $blockage
        odb::dbBlockage_create $block $x0 $y0 $hole_x0 $y1
        odb::dbBlockage_create $block $hole_x1 $y0 $x1 $y1
        puts "plant_fault: one-site hole at x [microns $hole_x0] to [microns $hole_x1] in the blockage y [microns $y0] to [microns $y1]"
    }
    default {
        error "plant_fault: unknown fault $fault"
    }
}

write_db $::env(FAULT_DB)
