# ----------------------------------------------------------------------------
# layout_image.tcl: picture of a stage's DEF
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl

# Drawn from the DEF in a fresh session, since the image needs the GUI's
# renderer (QT_QPA_PLATFORM=offscreen) and the stage database may be of
# another schema.
set stage $::env(STAGE)

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage/$design_name.def

# The display controls act only inside the GUI, which runs this and closes
proc draw_layout {path} {
    gui::fit
    gui::set_display_controls "*"                   visible false
    gui::set_display_controls "Layers/*"            visible true
    gui::set_display_controls "Layers/TopMetal1"    visible false
    gui::set_display_controls "Layers/TopMetal2"    visible false
    gui::set_display_controls "Instances/*"         visible true
    gui::set_display_controls "Shape Types/Pins"    visible true
    gui::set_display_controls "Misc/Scale bar"      visible true
    gui::set_display_controls "Blockages/Placement" visible true
    save_image -resolution 2.0 $path
}

# Global route: the congested gcells that the router reported, over the cells
proc draw_congestion {report path} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $report]
    gui::fit
    gui::set_display_controls "*"                visible false
    gui::set_display_controls "Instances/*"      visible true
    gui::set_display_controls "Misc/Scale bar"   visible true
    gui::select_marker_category $category
    save_image -resolution 2.0 $path
}

# Placement: share of each 20 um tile that cells fill, over the outline
proc draw_density {path} {
    gui::fit
    gui::set_display_controls "*"                          visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_display_controls "Misc/Scale bar"             visible true
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    gui::dump_heatmap Placement [file rootname $path].csv
    save_image -resolution 2.0 $path
}

set congestion $build_dir/$stage/congestion.rpt
if {[file exists $congestion]} {
    gui::show [list draw_congestion $congestion $build_dir/$stage/congestion.png] false
} else {
    gui::show [list draw_layout $build_dir/$stage/layout.png] false
}
if {$stage eq "place"} {
    gui::show [list draw_density $build_dir/$stage/density.png] false
}
