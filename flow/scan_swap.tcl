# ----------------------------------------------------------------------------
# scan_swap.tcl: plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# The swap runs on the database, ahead of the power grid, because the tool's
# own scan replacement crashes on IHP once the grid exists.

# ============================================================================
# Twin masters
# ============================================================================

set twin_of [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        foreach {plain scan} $scan_twins {
            if {[regexp "^${plain}(\[0-9\]+)\$" $name -> drive]} {
                set twin [$db findMaster $scan$drive]
                if {$twin eq "NULL"} {
                    error "scan_swap: no scan twin $scan$drive for $name"
                }
                dict set twin_of $name $twin
            }
        }
    }
}

# ============================================================================
# Swap
# ============================================================================

# SCE goes to the scan enable port now, as it will stay. SCD loops back from
# the flop's own Q, so every flop keeps its value in shift until the chains
# are stitched by location after global placement.
set enable_net [[$block findBTerm $scan_enable_port] getNet]

set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin_of $master_name]} {
        continue
    }

    # The masters differ in their pins, so the flop is made anew under its
    # own name and its nets are joined pin by pin.
    set name   [$inst getName]
    set group  [$inst getGroup]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set origin [$inst getLocation]
    set nets   [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twin_of $master_name] $name]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $twin setOrient $orient
        $twin setLocation {*}$origin
        $twin setPlacementStatus $status
    }

    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_q"]
    }
    dict set nets SCD [dict get $nets Q]
    dict set nets SCE $enable_net
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    dict incr swapped $master_name
}

dict for {name count} $swapped {
    puts [format "scan_swap: %6d %s" $count $name]
}

save_stage scan
