# ----------------------------------------------------------------------------
# groute.tcl: global route of the placement and its congestion
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

open_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/groute
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================

set_groute_adjustments

# The stage records the congestion it finds, so a route with overflow is kept
global_route -allow_congestion -verbose -keep_to_tracks \
    -congestion_report_file $report_dir/congestion.rpt

save_stage groute

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/func_endpoints.rpt
