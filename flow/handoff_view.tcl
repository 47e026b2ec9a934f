# ----------------------------------------------------------------------------
# handoff_view.tcl: block timing model at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/handoff_settings.tcl
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final/$design_name.odb
read_spef $handoff_dir/${design_name}_$corner.spef

# The input driving cell would be counted into every arc of the model, so
# the view is written from a copy of the constraints without it
set source [open $::env(SDC)]
set view_sdc $handoff_dir/view/${design_name}_$corner.sdc
file mkdir [file dirname $view_sdc]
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

write_timing_model -library_name ${design_name}_$corner $handoff_dir/${design_name}_$corner.lib
