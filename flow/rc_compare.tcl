# ----------------------------------------------------------------------------
# rc_compare.tcl: endpoint slack of a routed layout under one parasitic set
# ----------------------------------------------------------------------------

# RC_DB names the routed database, RC_SET the set, RC_OUT the folder, and
# RC_SPEF_DIR the sign-off command's SPEF files of that database. Writes
# RC_OUT/RC_SET.slack (side, endpoint, slack in ns: setup at slow, hold at
# fast, every endpoint) and, for the extraction and estimate sets, the SPEF
# files that flow/rc_compare.py reads per net. One set a session, so that no
# set inherits another's parasitics.
#
# Sets:
#   signoff         the sign-off command's SPEF, one a corner
#   flow_before     the flow's extraction as it was (setRC.tcl, one
#                   extraction for both corners)
#   flow_after      the flow's extraction with flow/rc.tcl
#   place_before, place_after, groute_before, groute_after
#                   estimate_parasitics -placement or -global_routing on the
#                   routed database, before and after flow/rc.tcl

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl

set set_name $::env(RC_SET)
set out_dir  $::env(RC_OUT)
file mkdir $out_dir

# The flow's settings before flow/rc.tcl: the platform's setRC.tcl alone
set before [string match *_before $set_name]
if {$before} {
    set ::rc_settings_off 1
}

read_corner_libraries
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::signal_layers -clock $::clock_layers

switch -glob -- $set_name {
    signoff {
        foreach {corner file} $eco_spef_files {
            read_spef -corner $corner $::env(RC_SPEF_DIR)/$file
        }
    }
    flow_before {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
        write_spef $out_dir/$set_name.spef
    }
    flow_after {
        routed_parasitics -spef $out_dir/$set_name.spef
    }
    place_* {
        estimate_parasitics -placement -spef_file $out_dir/$set_name.spef
    }
    groute_* {
        estimate_parasitics -global_routing -spef_file $out_dir/$set_name.spef
    }
    default {
        error "rc_compare: no set $set_name"
    }
}

report_corner_slack $set_name

# Every endpoint's worst slack, setup at slow and hold at fast
proc dump_slacks {handle side path_delay corner} {
    with_output_to_variable text [list report_checks -path_delay $path_delay -scene $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4]
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
            puts $handle "$side\t$pin\t$slack"
            incr count
        }
    }
    return $count
}

set handle [open $out_dir/$set_name.slack w]
set setups [dump_slacks $handle setup max slow]
set holds  [dump_slacks $handle hold min fast]
close $handle
puts "rc_compare: $set_name: $setups setup and $holds hold endpoints in $out_dir/$set_name.slack"
