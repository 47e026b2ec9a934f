# ----------------------------------------------------------------------------
# plant_fault.tcl: one known fault in a copy of the placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

open_stage place
set block [ord::get_db_block]
set fault $::env(FAULT)

set macro ""
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set macro $inst
        break
    }
}

switch -- $fault {
    macro_rotated {
        $macro setPlacementStatus PLACED
        $macro setOrient R90
        $macro setPlacementStatus FIRM
        puts "plant_fault: [plain_name $macro] turned to R90"
    }
    sram_input_reset {
        # An address register of the first SRAM takes the core reset, which
        # any register with a live reset pin is found on.
        lassign [tree_root [[$macro findITerm {A_ADDR[0]}] getNet]] net
        set address_register [driver_of $net]
        set reset_net ""
        foreach inst [$block getInsts] {
            set pin [$inst findITerm RESET_B]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
                continue
            }
            lassign [tree_root [$pin getNet]] root
            set driver [driver_of $root]
            if {$driver eq "NULL" || ![string match *tie* [[$driver getMaster] getName]]} {
                set reset_net [$pin getNet]
                break
            }
        }
        [$address_register findITerm RESET_B] connect $reset_net
        puts "plant_fault: [plain_name $address_register] reset from [$reset_net getName]"
    }
    default {
        error "plant_fault: unknown fault $fault"
    }
}

write_db $::env(FAULT_DB)
