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

puts "input diodes: [add_input_diodes]"

adopt_new_cells
detailed_placement
global_connect

# ============================================================================
# Global route
# ============================================================================

set_groute_adjustments

# Without -allow_congestion the stage stops here on overflow, since a
# detailed route on an overflowing global route does not converge
global_route -verbose -keep_to_tracks -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_corner_slack global_route

# ============================================================================
# Repair on global routes
# ============================================================================

# Only the slew, load and fanout limits are repaired here. Global-route
# estimates read setup some 0.4 to 0.6 ns worse than extraction does, and a
# setup repair on them resized the hold cells of the clock-tree stage away
# (2,809 ends then missed hold), so timing is repaired on the extracted
# routes below.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
adopt_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
puts "cells added on global routes: [expr {[llength [$block getInsts]] - $cells_before}]"

estimate_parasitics -global_routing
report_corner_slack repaired

# SRAM diodes go in after the repair above, which would otherwise buffer the
# diodes away from the SRAM inputs
global_route -start_incremental
puts "SRAM diodes: [add_sram_diodes]"
adopt_new_cells
detailed_placement
global_route -end_incremental
global_connect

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

# ============================================================================
# Repair on extracted routes
# ============================================================================

# The repair's new cells join no fence, and the legalizer keeps cells that
# belong to none out of the fenced rows, so a round failed on four hold cells
# that found no room (DPL-0036). Every cell is placed by now, so the fences go.
set fences 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    incr fences
}
puts "fences removed before repair on extracted routes: $fences"

# Each round repairs setup, hold and limits on extracted wires, routes what
# changed and extracts again, and is undone if it made things worse. Its
# extraction takes the slow corner's capacitance factor (flow/rc.tcl).
repair_routed_timing -rounds $routed_rounds -setup_margin $setup_margin \
    -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file [scaled_rules_file slow]] \
    -route_args [list -output_drc $report_dir/route_drc.rpt]

# Diodes that the repair buffered away from SRAM inputs are put back
global_route -start_incremental
set topped [add_sram_diodes]
puts "SRAM diodes after repair on extracted routes: $topped"
detailed_placement
global_route -end_incremental
global_connect
if {$topped > 0} {
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}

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
    detailed_placement
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
set undiode [sram_pins_without_diode]
puts "SRAM input pins without a diode on their net: [llength $undiode] [lrange $undiode 0 9]"
detailed_route -check_only -output_drc $report_dir/drc_check.rpt -verbose 0
set drc_violations [count_markers $report_dir/drc_check.rpt]
puts "route result: antenna violations $antenna_violations, router DRC violations $drc_violations, SRAM inputs without diode [llength $undiode]"

save_stage route

# ============================================================================
# Reports
# ============================================================================

routed_parasitics
report_corner_slack routed
set_case_analysis 0 [get_ports scan_en]
report_corner_slack func
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/func_setup_endpoints.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $report_dir/func_hold_endpoints.rpt
