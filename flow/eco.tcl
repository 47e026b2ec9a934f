# ----------------------------------------------------------------------------
# eco.tcl: timing and limit repair of the routed design on sign-off parasitics
# ----------------------------------------------------------------------------

# The router's own extraction reads setup up to 0.5 ns better than sign-off
# on the long ring-link wires, since sign-off extracts with the kit's rules
# and coupling and scales capacitance by 1.12 at the slow corner and 0.88 at
# the fast one. This stage reads the sign-off command's parasitics of the
# routed layout (ECO_SPEF_DIR, one SPEF a corner), repairs setup, hold and the
# slew and load limits on them, places and routes what changed, and mends
# antennas. Wires of untouched nets stay. Nets that a round lays anew are
# timed on estimates, which read the first round's new paths up to 0.8 ns
# better than sign-off did, so a second round repeats the stage on the first
# one's result (ECO_FROM, ECO_TO).

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $route_threads

set from_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set to_stage   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
open_corner_stage $from_stage

set report_dir $build_dir/$to_stage
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Sign-off parasitics
# ============================================================================

set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner file} $eco_spef_files {
    set spef $spef_dir/$file
    if {![file readable $spef]} {
        error "eco: no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
}
report_corner_slack signoff_rc

# ============================================================================
# Port buffers
# ============================================================================

# An input port that meets logic with no buffer gets one beside its pin. The
# scan inputs had no loads when the ports were buffered, and scan stitching
# joined five of them straight to their first flops.
set port_buffer_cell sg13g2_buf_2
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
global_route -start_incremental
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}
            || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_repeater $inst] && [[$inst getMaster] getName] ne $antenna_diode} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [$bterm getBBox]
    set location [point_in_fences [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                  [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location $location \
        -buffer_name port_buffer -net_name port_buffer_net
    incr port_buffers
}
detailed_placement
global_route -end_incremental
puts "input ports given a buffer: $port_buffers"

# ============================================================================
# Repair
# ============================================================================

# The cells of the repair are placed, and the nets whose pins changed or moved
# lose their wires, so that the incremental route lays them anew
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
global_connect
puts "cells added by the repair: [expr {[llength [$block getInsts]] - $cells_before}]"

# Diodes that the repair buffered away from SRAM inputs are put back
global_route -start_incremental
puts "SRAM diodes after the repair: [add_sram_diodes]"
detailed_placement
global_route -end_incremental
global_connect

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
set undiode [sram_pins_without_diode]
detailed_route -check_only -output_drc $report_dir/drc_check.rpt -verbose 0
set drc_violations [count_markers $report_dir/drc_check.rpt]
puts "eco result: antenna violations $antenna_violations, router DRC violations $drc_violations, SRAM inputs without diode [llength $undiode]"

save_stage $to_stage

# ============================================================================
# Reports
# ============================================================================

# The sign-off parasitics of untouched nets still hold; the nets that the ECO
# routed anew are estimated from their global routes until the next sign-off
# extraction
report_corner_slack eco
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/setup_endpoints.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $report_dir/hold_endpoints.rpt
