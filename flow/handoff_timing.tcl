# ----------------------------------------------------------------------------
# handoff_timing.tcl: worst slack of the final netlist under one SDC
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/handoff_settings.tcl
set_thread_count $::env(THREADS)

set corner  $::env(TIMING_CORNER)
set sdc     $::env(TIMING_SDC)
set report  $::env(TIMING_REPORT)

# ============================================================================
# Netlist and parasitics
# ============================================================================

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
read_verilog $handoff_dir/$design_name.v
link_design $design_name
read_spef $handoff_dir/${design_name}_$corner.spef

# ============================================================================
# Constraints
# ============================================================================

# Every pattern that matches nothing is listed, each one asked on its own
# since a list with one good name returns objects. The wrappers are set up
# only for the hand-off SDC, since the flow's arrival procedure queries clocks
# itself.
set unmatched {}
if {[info exists ::env(TIMING_UNMATCHED)]} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command ::handoff_$command
        proc $command {args} [string map [list COMMAND $command] {
            set found [::handoff_COMMAND {*}$args]
            if {[llength $args] && ![string match -* [lindex $args end]] && "-of_objects" ni $args} {
                set options [lrange $args 0 end-1]
                foreach pattern [lindex $args end] {
                    if {![llength [::handoff_COMMAND -quiet {*}$options [list $pattern]]]} {
                        lappend ::unmatched "COMMAND $pattern"
                    }
                }
            } elseif {![llength $found]} {
                lappend ::unmatched [concat COMMAND $args]
            }
            return $found
        }]
    }
}

set ::sdc_corner $corner
set ::clock_tree_built 1
read_sdc $sdc

# ============================================================================
# Worst slack
# ============================================================================

# Least slack over the lines of an endpoint report, or "none"
proc least_slack {command} {
    with_output_to_variable text [concat $command -format end -digits 6]
    set least none
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$least eq "none" || $slack < $least} {
                set least $slack
            }
        }
    }
    return $least
}

set inputs    [all_inputs -no_clocks]
set outputs   [all_outputs]
set launches  [all_registers -clock_pins]
set captures  [all_registers -data_pins]

set out [open $report w]
puts $out "corner\t$corner"
puts $out "sdc\t$sdc"
foreach {check delay} {setup max hold min} {
    puts $out "slack\t$check\tall\t[least_slack [list report_checks -path_delay $delay]]"
    puts $out "slack\t$check\tinputs\t[least_slack [list report_checks -path_delay $delay -from $inputs]]"
    puts $out "slack\t$check\toutputs\t[least_slack [list report_checks -path_delay $delay -to $outputs]]"
    puts $out "slack\t$check\tregisters\t[least_slack [list report_checks -path_delay $delay -from $launches -to $captures]]"
}

# Arrival at the reference register of each clock, from the flow's procedure
if {[llength [info commands at_mean_arrival]]} {
    foreach clock {clk_core hclk} {
        set pin [lindex [at_mean_arrival $clock] 3]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        puts $out "arrival\t$clock\t$early\t$late\t[get_full_name $pin]"
    }
}

foreach query $unmatched {
    puts $out "unmatched\t$query"
}
close $out
