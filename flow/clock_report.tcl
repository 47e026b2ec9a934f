# ----------------------------------------------------------------------------
# clock_report.tcl: clock arrival by register group and corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $::env(THREADS)

set failures 0

proc fail {item detail} {
    puts [format "FAIL %-24s %s" $item $detail]
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "CLOCK REPORT FAIL ($::failures items)"
        exit 1
    }
    puts "CLOCK REPORT PASS"
    exit 0
}

# ============================================================================
# Inputs
# ============================================================================

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
set database $build_dir/$stage/$design_name.odb
foreach input [list $database $::env(SDC) {*}$slow_libs {*}$fast_libs] {
    if {![file readable $input]} {
        fail input "cannot read $input"
    }
}
if {$failures} {
    finish
}

open_corner_stage $stage
set block [ord::get_db_block]

# Routed stages are extracted, earlier ones estimated from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    routed_parasitics
} else {
    estimate_parasitics -placement
}

# Functional mode, as the port budgets are set
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Register groups
# ============================================================================

# Clock pin of every register by instance name
set clock_pin_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

proc clock_pins_of_pins {pins} {
    set found [dict create]
    foreach pin $pins {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set cell [get_full_name $cell]
        if {[dict exists $::clock_pin_of $cell]} {
            dict set found $cell [dict get $::clock_pin_of $cell]
        }
    }
    dict values $found
}

# First registers behind input ports, last registers ahead of output ports
proc input_registers {ports} {
    clock_pins_of_pins [get_fanout -from [get_ports $ports] -endpoints_only]
}

proc output_registers {ports} {
    clock_pins_of_pins [get_fanin -to [get_ports $ports] -startpoints_only]
}

set engine_pins {}
dict for {cell pin} $clock_pin_of {
    if {[string match gen_engine* $cell]} {
        lappend engine_pins $pin
    }
}

set all_core_pins {}
dict for {cell pin} $clock_pin_of {
    if {![string match *u_macro $cell] && ![string match u_ahb_slave* $cell]} {
        lappend all_core_pins $pin
    }
}

set groups [dict create]
dict set groups clk_core all      $all_core_pins
dict set groups clk_core sram     [get_pins -hierarchical *u_macro/$sram_clock_pin]
dict set groups clk_core seg_in   [input_registers {seg_frame seg_data[*]}]
dict set groups clk_core trk_out  [output_registers {trk_valid trk_first trk_data[*]}]
dict set groups clk_core engine   $engine_pins
dict set groups hclk     ahb_in   [input_registers {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
dict set groups hclk     ahb_out  [output_registers {hrdata[*] hreadyout hresp}]

# ============================================================================
# Arrivals
# ============================================================================

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts [format "%-9s %-5s %-8s %6s %8s %8s %8s %8s %8s" \
          clock corner group pins min_ns mean_ns max_ns skew_ns mean_off]
set arrivals [dict create]
set means    [dict create]
dict for {clock clock_groups} $groups {
    foreach corner $corners {
        set reference [mean_clock_arrival $clock $corner]
        dict for {group pins} $clock_groups {
            if {![llength $pins]} {
                fail $clock/$group "no pins found"
                continue
            }
            set times {}
            set missing 0
            foreach pin $pins {
                set arrival [rise_arrival $pin $corner $clock]
                if {$arrival eq ""} {
                    incr missing
                } else {
                    lappend times $arrival
                    dict set arrivals $clock $corner $group [get_full_name $pin] $arrival
                }
            }
            if {$missing} {
                fail $clock/$group/$corner "$missing of [llength $pins] pins have no arrival of $clock"
            }
            if {![llength $times]} {
                continue
            }
            set least [tcl::mathfunc::min {*}$times]
            set most  [tcl::mathfunc::max {*}$times]
            set average [mean $times]
            dict set means $clock $corner $group $average
            puts [format "%-9s %-5s %-8s %6d %8.3f %8.3f %8.3f %8.3f %+8.3f" \
                      $clock $corner $group [llength $times] $least $average $most \
                      [expr {$most - $least}] [expr {$average - $reference}]]
        }
    }
}

# Earliest and latest registers of the core clock at the slow corner
set slow_all [lsort -real -stride 2 -index 1 [dict get $arrivals clk_core slow all]]
puts ""
puts "earliest and latest clk_core registers, slow"
foreach {pin arrival} [concat [lrange $slow_all 0 19] [lrange $slow_all end-19 end]] {
    puts [format "  %8.3f  %s" $arrival $pin]
}

# ============================================================================
# Early SRAM branch
# ============================================================================

# Every SRAM clock pin must lead the mean engine flop arrival
puts ""
set lead_summary [dict create]
puts [format "%-5s %-48s %8s %8s" corner sram arrival lead_ns]
foreach corner $corners {
    if {![dict exists $means clk_core $corner engine] || ![dict exists $arrivals clk_core $corner sram]} {
        fail sram/$corner "no engine or SRAM arrivals"
        continue
    }
    set engine_mean [dict get $means clk_core $corner engine]
    set least_lead  [dict get $sram_least_lead $corner]
    set leads {}
    dict for {pin arrival} [dict get $arrivals clk_core $corner sram] {
        set lead [expr {$engine_mean - $arrival}]
        lappend leads $lead
        puts [format "%-5s %-48s %8.3f %8.3f" $corner [file dirname $pin] $arrival $lead]
        if {$lead < $least_lead} {
            fail sram/$corner [format "%s leads by %.3f ns, less than %.3f" [file dirname $pin] $lead $least_lead]
        }
        if {[dict exists $sram_most_lead $corner] && $lead > [dict get $sram_most_lead $corner]} {
            fail sram/$corner [format "%s leads by %.3f ns, more than %.3f" [file dirname $pin] $lead \
                                   [dict get $sram_most_lead $corner]]
        }
    }
    dict set lead_summary $corner [list [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]
}

puts ""
dict for {corner figures} $lead_summary {
    lassign $figures least average most
    set most_lead any
    if {[dict exists $sram_most_lead $corner]} {
        set most_lead [format %.2f [dict get $sram_most_lead $corner]]
    }
    set window [format "%.2f to %s" [dict get $sram_least_lead $corner] $most_lead]
    puts [format "sram lead %-5s least %.3f mean %.3f most %.3f ns, window %s ns" \
              $corner $least $average $most $window]
}

finish
