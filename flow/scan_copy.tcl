# ----------------------------------------------------------------------------
# scan_copy.tcl: stitched copy of a placement and its netlist
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

# SCAN_DB is a database or a DEF. A placement without chains is stitched
# here, and one from the full flow keeps its chains.
set source_db $::env(SCAN_DB)
set copy_dir  $::env(SCAN_DIR)
file mkdir $copy_dir

read_libraries
if {[file extension $source_db] eq ".def"} {
    read_def $source_db
} else {
    read_db $source_db
}
set block [ord::get_db_block]

set first_input [[$block findBTerm {scan_in[0]}] getNet]
if {$first_input eq "NULL" || [llength [$first_input getITerms]] == 0} {
    set scan_chains_file $copy_dir/scan_chains.txt
    source [file dirname [info script]]/scan_stitch.tcl
    write_db  $copy_dir/$design_name.odb
    write_def $copy_dir/$design_name.def
} else {
    puts "scan_copy: chains already stitched in $source_db"
}

write_verilog $copy_dir/$design_name.v
