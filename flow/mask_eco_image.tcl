# ----------------------------------------------------------------------------
# mask_eco_image.tcl: picture of the cells that the ECO added
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_def $build_dir/final/$design_name.def
set block [ord::get_db_block]

# Cells that the 1.0 layout did not hold: the patch's and the repair rounds'
set start [dict create]
set names [open $::env(ECO_START_CELLS) r]
foreach name [split [read $names] \n] {
    dict set start [string map {\\ ""} $name] 1
}
close $names
set added {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![dict exists $start $name] && ![string match FILLER_* $name] && ![[$inst getMaster] isBlock]} {
        lappend added [$inst getName]
    }
}
puts "cells drawn as added: [llength $added]"

proc draw_added {names path} {
    gui::fit
    gui::set_display_controls "*"                visible false
    gui::set_display_controls "Instances/*"      visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar"   visible true
    foreach name $names {
        select -type Inst -name $name -highlight 0
    }
    save_image -resolution 2.0 $path
}

gui::show [list draw_added $added $build_dir/final/added_cells.png] false
