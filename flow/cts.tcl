# ----------------------------------------------------------------------------
# cts.tcl: clock trees, early SRAM branch and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $::env(THREADS)

open_corner_stage place 0

set report_dir $build_dir/cts
file mkdir $report_dir
set block [ord::get_db_block]
set core_net [[$block findBTerm clk_core] getNet]

# ============================================================================
# Clock gates at their loads
# ============================================================================

# Placement puts a clock gate by its enable logic. A capture gate, whose
# registers the floorplan stage fixes along 760 um of SRAM edge, then stood
# at one end of its row or 660 um away from it (bank 1's gate at x 190 um
# for registers about x 820 um), and its gated branch arrived 0.35 ns after
# the mean register once the tree was built. A gate whose registers are all
# fixed and whose distance to their centre exceeds clock_gate_reach moves
# there. Moving every far gate (75 of 89) was tried and rebalanced the whole
# tree for the worse (skew 0.489 against 0.405 ns at slow).
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set xs {}
    set ys {}
    set loose 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            if {[[$iterm getInst] getPlacementStatus] ne "FIRM"} {
                incr loose
            }
            lassign [iterm_location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs] || $loose} {
        continue
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [iterm_location [$inst findITerm GCLK]] gate_x gate_y
    if {abs($gate_x - $centre_x) + abs($gate_y - $centre_y) > $clock_gate_reach} {
        lassign [point_in_fences $centre_x $centre_y] x y
        $inst setLocation [dbu $x] [dbu $y]
        incr moved_gates
    }
}
detailed_placement
puts "clock gates moved to their registers: $moved_gates"

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would balance the SRAMs with the flops. Their clock pins
# are taken off clk_core for the build and hung on an early tap afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set iterm [$inst findITerm $sram_clock_pin]
        if {[$iterm getNet] ne $core_net} {
            error "[plain_name $inst]/$sram_clock_pin is not on clk_core"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}
puts "SRAM clock pins taken off clk_core: [llength $sram_pins]"

# ============================================================================
# Clock trees
# ============================================================================

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $report_dir/cts.rpt

adopt_new_cells
detailed_placement

# ============================================================================
# Early SRAM branch
# ============================================================================

set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core slow]
set tap_target    [expr {$register_mean - $sram_clock_lead}]
puts [format "mean register arrival at slow %.3f ns, SRAM tap target %.3f ns" $register_mean $tap_target]

# Upright nets of the repeater tree. The port net is left out, since it
# spans the whole die.
proc upright_taps {root} {
    set taps {}
    foreach item [repeater_nets $root] {
        lassign $item net inverted level
        if {$inverted || $level == 0} {
            continue
        }
        set driver [output_iterm [driver_of $net]]
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival [rise_arrival $driver_pin slow clk_core]
        if {$arrival ne ""} {
            lappend taps [list $net $arrival {*}[iterm_location $driver]]
        }
    }
    return $taps
}

# Taps with room for one more load, ordered by how near their arrival, plus
# the buffer and the wire to the pin, comes to the target. A tap feeds one
# SRAM at most: on R10c three branches of 1.5 mm in all on one leaf net
# arrived 0.3 ns later once routed than the placement estimate said.
proc tap_candidates {taps x y target added} {
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set name [$net getName]
        if {[dict exists $added $name]} {
            continue
        }
        set loads [sink_count $net]
        if {$distance > $::sram_tap_reach || $loads >= $::cts_max_fanout} {
            continue
        }
        set predicted [expr {$arrival + $::sram_buffer_delay + $::sram_wire_delay * $distance}]
        lappend ranked [list [expr {abs($predicted - $target)}] $net $tap_x $tap_y $distance]
    }
    lrange [lsort -real -index 0 $ranked] 0 [expr {$::sram_tap_tries - 1}]
}

# Buffer fed from a tap and placed a third of the way from the pin to it.
# Returns the arrival and slew at the pin at the slow corner.
proc hang_on_tap {buffer iterm net tap_x tap_y} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    lassign [iterm_location $iterm] pin_x pin_y
    lassign [point_in_fences [expr {$pin_x + ($tap_x - $pin_x) / 3.0}] \
                             [expr {$pin_y + ($tap_y - $pin_y) / 3.0}]] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    list [rise_arrival $pin slow clk_core] [get_property $pin slew_max]
}

set taps [upright_taps $core_net]
puts "upright taps of clk_core: [llength $taps]"

# Each SRAM gets a buffer of its own. The taps whose predicted arrival comes
# nearest the target are tried in turn, and the one measured nearest is kept,
# since the prediction misses by up to 0.3 ns where the wire has to pass
# an SRAM.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set added [dict create]
set index 0
foreach iterm $sram_pins {
    set name [plain_name [$iterm getInst]]
    lassign [iterm_location $iterm] pin_x pin_y
    set candidates [tap_candidates $taps $pin_x $pin_y $tap_target $added]
    if {![llength $candidates]} {
        error "no tap of clk_core within $sram_tap_reach um of $name"
    }

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set branch [odb::dbNet_create $block sram_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    $iterm connect $branch

    set best ""
    set best_miss inf
    foreach candidate $candidates {
        lassign $candidate predicted_miss net tap_x tap_y distance
        lassign [hang_on_tap $buffer $iterm $net $tap_x $tap_y] arrival slew
        set miss [expr {abs($arrival - $tap_target) + ($slew > $sram_clock_slew ? 1.0 : 0.0)}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best [list $net $tap_x $tap_y $distance $arrival $slew]
        }
    }
    lassign $best net tap_x tap_y distance arrival slew
    hang_on_tap $buffer $iterm $net $tap_x $tap_y
    dict incr added [$net getName]
    puts [format "SRAM tap %-48s %-28s %6.0f um  arrival %.3f ns  slew %.3f ns" \
              $name [$net getName] $distance $arrival $slew]
    incr index
}

adopt_new_cells
detailed_placement

# Branches that legalization took off their target are hung again, each
# candidate judged after legalization
estimate_parasitics -placement
set index 0
foreach iterm $sram_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [rise_arrival $pin slow clk_core]
    set buffer [$block findInst sram_clock_buffer_$index]
    incr index
    if {abs($arrival - $tap_target) <= $sram_tap_recheck} {
        continue
    }
    set name [plain_name [$iterm getInst]]
    set old_net [[$buffer findITerm A] getNet]
    set old_location [$buffer getLocation]
    dict unset added [$old_net getName]
    lassign [iterm_location $iterm] pin_x pin_y
    set best [list $old_net "" "" 0 $arrival 0]
    set best_miss [expr {abs($arrival - $tap_target)}]
    foreach candidate [tap_candidates $taps $pin_x $pin_y $tap_target $added] {
        lassign $candidate predicted_miss net tap_x tap_y distance
        hang_on_tap $buffer $iterm $net $tap_x $tap_y
        detailed_placement
        estimate_parasitics -placement
        set moved [rise_arrival $pin slow clk_core]
        set slew [get_property $pin slew_max]
        set miss [expr {abs($moved - $tap_target) + ($slew > $sram_clock_slew ? 1.0 : 0.0)}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best [list $net $tap_x $tap_y $distance $moved $slew]
        }
    }
    lassign $best net tap_x tap_y distance moved slew
    if {$tap_x eq ""} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $old_net
        $buffer setLocation {*}$old_location
    } else {
        hang_on_tap $buffer $iterm $net $tap_x $tap_y
    }
    detailed_placement
    dict incr added [$net getName]
    puts [format "SRAM tap again %-42s %-28s %6.0f um  arrival %.3f ns, was %.3f ns" \
              $name [$net getName] $distance $moved $arrival]
}

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Read again, so that the port budgets count from the mean arrival
read_sdc $::env(SDC)
estimate_parasitics -placement

proc report_sram_leads {} {
    foreach corner $::corners {
        set mean [mean_clock_arrival clk_core $corner]
        foreach pin [get_pins -hierarchical *u_macro/$::sram_clock_pin] {
            set arrival [rise_arrival $pin $corner clk_core]
            puts [format "SRAM lead %-5s %-56s %.3f ns" $corner [get_full_name $pin] [expr {$mean - $arrival}]]
        }
    }
}
report_sram_leads
report_corner_slack tree

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -setup_margin $setup_margin -verbose
adopt_new_cells
detailed_placement

# ============================================================================
# Hold
# ============================================================================

# The SRAM inputs, the segment input registers and the capture registers'
# scan inputs get delay cells of their own first. Hold repair looks for room
# only in the packed rows right at these pins, and stalled there after about
# 100 cells.
set cells_before_hold [llength [$block getInsts]]
set pads {}
for {set round 0} {$round < $pad_rounds} {incr round} {
    lappend pads {*}[pad_hold $sram_hold_pins $hold_margin pad_location]
    lappend pads {*}[pad_hold $register_hold_pins $hold_margin pin_location]
    adopt_new_cells
    detailed_placement
    estimate_parasitics -placement
}
puts "hold pad cells: [llength $pads]"
report_corner_slack padded

# Kept from here on, so that setup repair cannot take the delay out again
foreach pad $pads {
    set_dont_touch $pad
}

repair_timing -hold -hold_margin $hold_margin -verbose
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "cells added for hold: $hold_cells"
adopt_new_cells
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
adopt_new_cells
detailed_placement
check_placement -verbose

save_stage cts

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_utilization
report_design_area

foreach corner $corners {
    puts "== clocks at $corner"
    report_clock_latency -scene $corner -digits 3
    report_clock_skew -setup -scene $corner -digits 3
    report_clock_skew -hold -scene $corner -digits 3
}
report_sram_leads

# With scan_en free, as repaired
report_corner_slack repaired

# Functional mode as sign-off times it, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
report_corner_slack func
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/func_setup_endpoints.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $report_dir/func_hold_endpoints.rpt
report_checks -path_delay max -scene slow -through [get_pins -hierarchical */A_DOUT*] \
    -group_path_count 5 -format full_clock -fields {slew capacitance fanout} > $report_dir/sram_read.rpt
report_checks -path_delay min -scene slow \
    -to [get_pins -hierarchical {*u_macro/A_DIN* *u_macro/A_ADDR* *u_macro/A_BM*}] \
    -group_path_count 5 -format full_clock > $report_dir/sram_hold.rpt
