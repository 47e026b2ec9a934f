# ----------------------------------------------------------------------------
# plant_scan_fault.tcl: one broken scan link in a stitched copy
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

# Follow the chain from its scan input through the SCD pins
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set order {}
while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
            break
        }
    }
    if {$next eq "NULL"} {
        break
    }
    lappend order $next
    set net [[$next findITerm Q] getNet]
}
if {[llength $order] < 2} {
    error "plant_scan_fault: chain $chain has [llength $order] flops"
}

# The middle flop shifts its own Q again, as before stitching
set victim [lindex $order [expr {[llength $order] / 2}]]
set scan_data [$victim findITerm SCD]
$scan_data disconnect
$scan_data connect [[$victim findITerm Q] getNet]
puts "plant_scan_fault: chain $chain cut at [plain_name $victim], position [lsearch -exact $order $victim] of [llength $order]"

write_verilog $fault_dir/$design_name.v
