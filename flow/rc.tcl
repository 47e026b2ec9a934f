# ----------------------------------------------------------------------------
# rc.tcl: wire and via RC of the estimates and of the flow's own extraction
# ----------------------------------------------------------------------------

# Sourced by flow/procs.tcl; read_constraints applies the estimate values
# after the platform's setRC.tcl, whose values were fitted on other designs
# and set a tenth of the via resistance. Every value here comes from the
# comparison of the routed database of run R08 with the sign-off command's
# parasitics of it (make rc-compare, runs/rc_correlation.rst). Units: ohm,
# fF and um.

# ============================================================================
# Settings
# ============================================================================

# Via resistance per cut as the technology LEF gives it and sign-off sets it
# before extraction; setRC.tcl's 2 ohm made the extracted net R 0.28 of
# sign-off's.
set rc_via_ohms {
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}

# Capacitance factor by corner: sign-off writes one extraction with C_UNIT
# 1.12 PF at slow, 1 at typical and 0.88 at fast, and the flow's extraction
# has no such factor of its own.
set rc_cap_scale {
    slow 1.12
    fast 0.88
}

# Factor on the C of the flow's own extraction, on top of the corner's:
# its extractor reads short nets up to 9 % above sign-off's and long ones
# 3 % below, so 1.0 read the worst 200 setup ends 11 ps low on average
# and 0.97 13 ps high.
set rc_extract_scale 0.985

# Wire R (ohm/um) and C (fF/um) of each routing layer at the typical scale,
# fitted over every routed net of sign-off's extraction (R without vias);
# the corner's factor above goes on C.
set rc_layer_values {
    Metal2 0.4394 0.1699
    Metal3 0.4428 0.2109
    Metal4 0.4382 0.1644
    Metal5 0.4401 0.1770
}

# Factors on those layer values, which only global-route estimates use:
# their routes run by gcells, with more length and vias than the detailed
# routes, and C factors 0.78, 0.85 and 0.92 read the worst 200 setup ends
# +20, -44 and -109 ps off sign-off on average.
set rc_groute_c_scale 0.80
set rc_groute_r_scale 0.82

# Wire R and C per um of placement estimates, which see neither layers nor
# vias, at the typical scale. Signal: the length-weighted mean of the layer
# fit with the vias counted into R. Clock: that, over the clock nets' own
# ratio to sign-off (C 1.23, R 0.75 with the signal values), since the tree's
# wider spacing takes C off and its short hops add vias.
set rc_signal_wire {1.243 0.1825}
set rc_clock_wire  {1.66 0.149}

# ============================================================================
# Procedures
# ============================================================================

# Corners to set, each with its factor: the defined corners of
# rc_cap_scale, or in a session of one corner (placement, a timing view)
# that of rc_single_corner, as {"" factor}
set rc_single_corner slow

proc rc_corners {} {
    set found {}
    foreach {corner scale} $::rc_cap_scale {
        if {[sta::find_corner $corner] ne "NULL"} {
            lappend found $corner $scale
        }
    }
    if {![llength $found]} {
        set found [list "" [dict get $::rc_cap_scale $::rc_single_corner]]
    }
    return $found
}

# Estimates: layer and via values by corner, and the placement wire values
proc apply_rc_settings {} {
    foreach {layer ohms} $::rc_via_ohms {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    foreach {corner scale} [rc_corners] {
        set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
        foreach {layer ohms femto} $::rc_layer_values {
            set_layer_rc -layer $layer {*}$where \
                -resistance [expr {$ohms * $::rc_groute_r_scale / 1000.0}] \
                -capacitance [expr {$femto * $scale * $::rc_groute_c_scale / 1000.0}]
        }
        lassign $::rc_signal_wire ohms femto
        set_wire_rc -signal {*}$where -resistance [expr {$ohms / 1000.0}] \
            -capacitance [expr {$femto * $scale / 1000.0}]
        lassign $::rc_clock_wire ohms femto
        set_wire_rc -clock {*}$where -resistance [expr {$ohms / 1000.0}] \
            -capacitance [expr {$femto * $scale / 1000.0}]
    }
}

# Copy of a SPEF file with its C_UNIT set to a factor
proc scale_spef {from to scale} {
    set in [open $from]
    set out [open $to w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
}

# The flow's extraction of the routed design, timed at each corner with that
# corner's capacitance factor as sign-off times it. With -spef FILE the
# unscaled extraction is also kept in FILE.
proc routed_parasitics {args} {
    set spef ""
    if {[llength $args] == 2 && [lindex $args 0] eq "-spef"} {
        set spef [lindex $args 1]
    }
    set keep [expr {$spef ne ""}]
    if {!$keep} {
        set spef [file join $::build_dir rc_[pid].spef]
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
    write_spef $spef
    foreach {corner scale} [rc_corners] {
        set scaled [file rootname $spef]_scaled.spef
        scale_spef $spef $scaled [expr {$scale * $::rc_extract_scale}]
        if {$corner eq ""} {
            read_spef $scaled
        } else {
            read_spef -corner $corner $scaled
        }
        file delete $scaled
    }
    if {!$keep} {
        file delete $spef
    }
}

# Rules file with its coupling and fringe capacitance (second and third
# numbers of each table line) times a corner's factor and rc_extract_scale,
# written once into the build folder. repair_routed_timing extracts one model
# for both corners with it: the slow factor, since setup at slow is what
# moves with wire C there (on R08 it reads setup as routed_parasitics does,
# -0.274 ns, and hold at fast 5 ps lower, +0.037 against +0.042).
proc scaled_rules_file {corner} {
    set factor [expr {[dict get $::rc_cap_scale $corner] * $::rc_extract_scale}]
    set path [file join $::build_dir rc rcx_patterns_$corner.rules]
    file mkdir [file dirname $path]
    set in [open $::platform_dir/rcx_patterns.rules]
    set lines {}
    while {[gets $in line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 4 && [string is double -strict [lindex $words 0]]
                && [string is double -strict [lindex $words 1]] && [string is double -strict [lindex $words 2]]
                && [string is double -strict [lindex $words 3]]} {
            lassign $words dist coupling fringe ohms
            set line [format "%s %.6g %.6g %s" $dist [expr {$coupling * $factor}] [expr {$fringe * $factor}] $ohms]
        }
        lappend lines $line
    }
    close $in
    set out [open $path.new w]
    puts $out [join $lines \n]
    close $out
    file rename -force $path.new $path
    return $path
}
