# ----------------------------------------------------------------------------
# timing_view.tcl: block timing model at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
set_thread_count $::env(THREADS)

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)
set final_dir $build_dir/final

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $final_dir/$design_name.odb

# The input driving cell would be counted into every arc of the model, so
# the view is written from a copy of the constraints without it
set source [open $::env(SDC)]
set view_sdc $final_dir/${design_name}_view_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set rc_single_corner $corner
apply_rc_settings
routed_parasitics

write_timing_model -library_name ${design_name}_$corner $final_dir/${design_name}_$corner.lib
