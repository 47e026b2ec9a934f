# ----------------------------------------------------------------------------
# mask_eco_round.tcl: ECO repair round with the 1.0 cells held
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $route_threads

set from_stage $::env(ECO_FROM)
set to_stage   $::env(ECO_TO)
open_corner_stage $from_stage

set report_dir $build_dir/$to_stage
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Sign-off parasitics
# ============================================================================

foreach {corner file} $eco_spef_files {
    set spef $::env(ECO_SPEF_DIR)/$file
    if {![file readable $spef]} {
        error "mask_eco_round: no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
}
report_corner_slack signoff_rc

# ============================================================================
# Start cells
# ============================================================================

# Cells of the 1.0 layout keep their place and size. Repair may buffer their
# nets and add cells of its own; those and the patch's cells may move.
set start_names [open $::env(ECO_START_CELLS) r]
set held {}
foreach name [split [read $start_names] \n] {
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "mask_eco_round: start cell $name is missing"
    }
    if {[$inst isPlaced] && ![$inst isFixed]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    $inst setDoNotTouch 1
}
close $start_names
puts "start cells held: [llength $held]"

proc release_start_cells {} {
    foreach entry $::held {
        lassign $entry inst status
        $inst setPlacementStatus $status
        $inst setDoNotTouch 0
    }
}

# ============================================================================
# Repair
# ============================================================================

set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
global_connect
puts "cells added by the repair: [expr {[llength [$block getInsts]] - $cells_before}]"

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
    detailed_placement
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
detailed_route -check_only -output_drc $report_dir/drc_check.rpt -verbose 0
set drc_violations [count_markers $report_dir/drc_check.rpt]
puts "eco result: antenna violations $antenna_violations, router DRC violations $drc_violations"

release_start_cells
save_stage $to_stage

# ============================================================================
# Reports
# ============================================================================

report_corner_slack eco
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/setup_endpoints.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $report_dir/hold_endpoints.rpt
