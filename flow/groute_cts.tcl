# ----------------------------------------------------------------------------
# groute_cts.tcl: global route after the clock tree, for congestion
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $::env(THREADS)

open_corner_stage cts

set report_dir $build_dir/groute_cts
file mkdir $report_dir

# ============================================================================
# Input diodes
# ============================================================================

# As the route stage does, so that the route below sees the same cells
puts "input diodes: [add_input_diodes]"
adopt_new_cells
detailed_placement

# ============================================================================
# Global route
# ============================================================================

# Same settings as the route stage, but an overflow is kept and reported
# rather than stopping the run
set_groute_adjustments
global_route -allow_congestion -verbose -keep_to_tracks \
    -congestion_report_file $report_dir/congestion.rpt

write_def $report_dir/$design_name.def

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_corner_slack global_route
set_case_analysis 0 [get_ports scan_en]
report_corner_slack func
