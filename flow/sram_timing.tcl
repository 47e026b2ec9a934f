# ----------------------------------------------------------------------------
# sram_timing.tcl: SRAM read path and input hold of the routed design
# ----------------------------------------------------------------------------

# Reads a routed stage (SRAM_STAGE, default route) with the sign-off
# command's parasitics of that stage (SRAM_SPEF_DIR, one SPEF a corner), and
# reports the worst setup slack of the read paths (A_DOUT to the capture
# registers, through A_DOUT), the worst setup slack at the SRAM inputs at
# slow, which bounds the SRAM clock lead, and their worst hold slack at both
# corners.
# Prints SRAM TIMING PASS only if every figure was found and none is
# negative.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $::env(THREADS)

set stage [expr {[info exists ::env(SRAM_STAGE)] ? $::env(SRAM_STAGE) : "route"}]
open_corner_stage $stage
foreach {corner file} $eco_spef_files {
    set spef $::env(SRAM_SPEF_DIR)/$file
    if {![file readable $spef]} {
        puts "FAIL input no parasitics $spef"
        puts "SRAM TIMING FAIL"
        exit 1
    }
    read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]

set read_pins  [get_pins -quiet -hierarchical *u_macro/A_DOUT*]
set input_pins [get_pins -quiet -hierarchical $sram_hold_pins]
set failures 0
puts [format "%-12s %-6s %-5s %6s %10s" path check corner pins worst_ns]
foreach {label check corner pins option} [list \
        read_path setup slow $read_pins  -through \
        read_path setup fast $read_pins  -through \
        sram_input setup slow $input_pins -to \
        sram_input hold slow $input_pins -to \
        sram_input hold fast $input_pins -to] {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    set text ""
    if {[llength $pins]} {
        with_output_to_variable text [list report_checks -path_delay $side -scene $corner $option $pins \
            -group_path_count 1 -format end -digits 4]
    }
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            set worst $slack
            break
        }
    }
    if {$worst eq "" || ![llength $pins]} {
        puts [format "%-12s %-6s %-5s %6d %10s  FAIL no figure" $label $check $corner [llength $pins] --]
        incr failures
        continue
    }
    set verdict [expr {$worst >= 0 ? "" : "  FAIL negative"}]
    if {$worst < 0} {
        incr failures
    }
    puts [format "%-12s %-6s %-5s %6d %10.3f%s" $label $check $corner [llength $pins] $worst $verdict]
}
puts [expr {$failures ? "SRAM TIMING FAIL ($failures)" : "SRAM TIMING PASS"}]
exit [expr {$failures ? 1 : 0}]
