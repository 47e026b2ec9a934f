# ----------------------------------------------------------------------------
# route.tcl: global and detailed route with antenna repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $route_threads

open_corner_stage cts

set report_dir $build_dir/route
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Input diodes
# ============================================================================

# The block's abstract carries no antenna values, so a top-level wire into
# an input could break the rule unseen. Each input gets a diode beside its pin
# before routing.
set diode_master [[ord::get_db] findMaster $antenna_diode]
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
puts "input diodes: $diodes"
adopt_new_cells
detailed_placement
global_connect

# ============================================================================
# Global route
# ============================================================================

set_groute_adjustments

# Without -allow_congestion the stage stops here on overflow, since a
# detailed route on an overflowing global route does not converge
global_route -verbose -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_corner_slack global_route

# ============================================================================
# Repair on global routes
# ============================================================================

set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
puts "cells added on global routes: [expr {[llength [$block getInsts]] - $cells_before}]"

estimate_parasitics -global_routing
report_corner_slack repaired

# Antenna cures that the global routes already show, with room for the wire
# that detailed routing adds
set diodes_before [llength [$block getInsts]]
repair_antennas $antenna_diode -ratio_margin $antenna_margin
puts "antenna cells on global routes: [expr {[llength [$block getInsts]] - $diodes_before}]"
adopt_new_cells
detailed_placement
global_connect

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Each round of antenna repair reroutes what it touched
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $report_dir/antenna_$round.rpt]
    puts "antenna violations after route $round: $violations"
    if {$violations == 0} {
        break
    }
    set cells_before [llength [$block getInsts]]
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    if {[llength [$block getInsts]] == $cells_before} {
        break
    }
    adopt_new_cells
    detailed_placement
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
detailed_route -check_only -output_drc $report_dir/drc_check.rpt -verbose 0
set drc_violations [count_markers $report_dir/drc_check.rpt]
puts "route result: antenna violations $antenna_violations, router DRC violations $drc_violations"

save_stage route

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_slack routed
set_case_analysis 0 [get_ports scan_en]
report_corner_slack func
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/func_setup_endpoints.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $report_dir/func_hold_endpoints.rpt
