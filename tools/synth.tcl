# ----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of drizzly_ptd, slow corner
# ----------------------------------------------------------------------------

# Arguments: output folder, then an optional CANDIDATES value
set out_dir    [lindex $argv 0]
set candidates [lindex $argv 1]
if {$out_dir eq ""} {
    error "synth.tcl: give the output folder"
}
file mkdir $out_dir

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform  [setting PLATFORM_DIR build/platform]
set rtl_files [setting RTL_FILES [lsort [glob rtl/*.v]]]
set sdc_file  [setting SYNTH_SDC constraints/drizzly_ptd_func.sdc]
set sram      RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count [setting SYNTH_THREADS 8]

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first because the first Liberty sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef

# Scan flops are swapped in after the floorplan, and hold cells belong to
# layout. sg13g2_slgcp_1 stays usable because the RTL instantiates it.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ============================================================================
# Registers
# ============================================================================

# Keep every register of the RTL under its own name and polarity, so that
# the sign-off's register-by-register comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

if {$candidates eq ""} {
    read_rtl -top drizzly_ptd {*}$rtl_files
} else {
    read_rtl -top drizzly_ptd -parameter CANDIDATES=$candidates {*}$rtl_files
}

# Synthesis times the functional mode as signed off, whatever the flow sets.
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
read_sdc -read_dir /opt/signoff $sdc_file

# An always-enabled gate would otherwise be folded into a plain clock.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Flat mapping merges the test_mode bypass mux of reset_sync into the reset
# logic behind it, and rst_core_n then reaches every reset pin in spite of
# case analysis. Holding the instance keeps a real mux2 cell.
set_dont_touch [get_cells u_reset_sync]

# The revision byte's tie cells stay as cells, one a bit, so that a
# metal-only change can move a bit to a tie of the other value.
set revision_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" u_core_regs*u_revision*]
if {[llength $revision_ties] != 8} {
    error "synth.tcl: [llength $revision_ties] revision tie cells, 8 expected"
}
set_dont_touch $revision_ties

synthesize -stages $out_dir/stages

write_netlist $out_dir/drizzly_ptd.v

# ============================================================================
# Reports
# ============================================================================

report_results                 > $out_dir/synth_results.txt
report_estimate -path_count 4  > $out_dir/synth_estimate.txt
report_cell_usage -flat        > $out_dir/synth_cell_usage.txt
report_checks -path_count 5000 > $out_dir/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/synth_drv.txt
write_register_record $out_dir/synth_registers.tsv

# Counts: buffers and ties aside, as the sign-off's logic cell figure
set counts [dict create total 0 logic 0 buffers 0 ties 0 inverters 0 flops 0 clock_gates 0 macros 0]
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    dict incr counts total
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    if {$master eq "sg13g2_slgcp_1"} {
        dict incr counts clock_gates
    }
}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro]} {
        dict incr counts flops
    }
}

set summary [open $out_dir/synth_counts.txt w]
puts $summary [format "%-26s %s" candidates [expr {$candidates eq "" ? "default" : $candidates}]]
puts $summary [format "%-26s %d" "cells (all)"                  [dict get $counts total]]
puts $summary [format "%-26s %d" "logic cells (no buf, tie)"    [dict get $counts logic]]
puts $summary [format "%-26s %d" buffers                        [dict get $counts buffers]]
puts $summary [format "%-26s %d" ties                           [dict get $counts ties]]
puts $summary [format "%-26s %d" inverters                      [dict get $counts inverters]]
puts $summary [format "%-26s %d" flops      [dict get $counts flops]]
puts $summary [format "%-26s %d" "clock gates"                  [dict get $counts clock_gates]]
puts $summary [format "%-26s %d" macros                         [dict get $counts macros]]
puts $summary [format "%-26s %.1f" "cell area (um2)"            $cell_area]
puts $summary [format "%-26s %.1f" "macro area (um2)"           $macro_area]
puts $summary [format "%-26s %.4f" "worst setup slack (ns)"     [worst_slack -max]]
puts $summary [format "%-26s %.4f" "total negative slack (ns)"  [total_negative_slack -max]]
close $summary

# Worst paths grouped by start and end, bit and engine indexes folded
set groups [dict create]
set paths [open $out_dir/synth_paths.txt r]
while {[gets $paths line] >= 0} {
    if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> name slack]} {
        set end [regsub -all {\[[0-9]+\]} $name {[*]}]
    } elseif {[regexp {^Startpoint (\S+),} $line -> name]} {
        set key [list [regsub -all {\[[0-9]+\]} $name {[*]}] $end]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $slack 0]
        }
        lassign [dict get $groups $key] worst count
        dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
    }
}
close $paths

set ranked {}
dict for {key value} $groups {
    lappend ranked [list [lindex $value 0] [lindex $value 1] {*}$key]
}
set report [open $out_dir/synth_worst_groups.txt w]
puts $report [format "%9s %6s  %s" "slack" "ends" "startpoint -> endpoint"]
foreach row [lrange [lsort -real -index 0 $ranked] 0 9] {
    lassign $row slack count start end
    puts $report [format "%9.3f %6d  %s -> %s" $slack $count $start $end]
}
close $report
