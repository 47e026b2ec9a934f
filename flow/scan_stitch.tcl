# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by flop location
# ----------------------------------------------------------------------------

# Sourced after global placement, with settings.tcl and procs.tcl loaded and
# the block open. Chains take their clock ports in this order, each port with
# its number of chains.
set scan_domains {clk_core 15 hclk 1}
if {![info exists scan_chains_file]} {
    set scan_chains_file $build_dir/place/scan_chains.txt
}

set scan_block [ord::get_db_block]
set scan_start [clock milliseconds]

# ============================================================================
# Scan flops
# ============================================================================

set scan_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach {plain scan} $scan_twins {
            if {[regexp "^${scan}\[0-9\]+\$" [$master getName]]} {
                lappend scan_masters [$master getName]
            }
        }
    }
}

set scan_flops {}
foreach inst [$scan_block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend scan_flops $inst
    }
}

# ============================================================================
# Clock domains
# ============================================================================

# Each clock net is followed from its port through clock gates, buffers and
# inverters down to the flop clock pins.
array unset ::scan_domain_of
foreach {clock_port chain_count} $scan_domains {
    set pending [list [[$scan_block findBTerm $clock_port] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {$master_name in $scan_masters} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                if {[info exists ::scan_domain_of($inst)] && $::scan_domain_of($inst) ne $clock_port} {
                    error "scan_stitch: [plain_name $inst] is clocked by $::scan_domain_of($inst) and $clock_port"
                }
                set ::scan_domain_of($inst) $clock_port
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [[$output getMTerm] getName] in {GCLK X Y}
                    && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

set unclocked 0
foreach inst $scan_flops {
    if {![info exists ::scan_domain_of($inst)]} {
        puts "scan_stitch: no clock port reaches [plain_name $inst]"
        incr unclocked
    }
}
if {$unclocked > 0} {
    error "scan_stitch: $unclocked scan flops outside the clock domains"
}

# ============================================================================
# Synchronizers
# ============================================================================

# First stages go by their register name (stage_1), and any flop whose D comes
# straight from a flop of another domain counts as one too.
proc scan_flop_feeding {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    lassign [tree_root $net] root
    set driver [driver_of $root]
    if {$driver ne "NULL" && [info exists ::scan_domain_of($driver)]} {
        return $driver
    }
    return NULL
}

set first_stages [dict create]
set by_name 0
set by_crossing 0
foreach inst $scan_flops {
    if {[regexp {[./]stage_1(\$|$)} [plain_name $inst]]} {
        dict set first_stages $inst 1
        incr by_name
    }
    set source [scan_flop_feeding [$inst findITerm D]]
    if {$source ne "NULL" && $::scan_domain_of($source) ne $::scan_domain_of($inst)} {
        dict set first_stages $inst 1
        incr by_crossing
    }
}

# Second stage of each first stage, if one flop alone takes its Q
set second_stage_of [dict create]
foreach inst $scan_flops {
    set source [scan_flop_feeding [$inst findITerm D]]
    if {$source ne "NULL" && [dict exists $first_stages $source]} {
        dict lappend second_stage_of $source $inst
    }
}
puts [format "scan_stitch: %d synchronizer first stages (%d by name, %d by crossing)" \
    [dict size $first_stages] $by_name $by_crossing]

# ============================================================================
# Regions
# ============================================================================

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Regions of equal flop count: rows by y, then columns by x inside each row,
# with the row and column counts that keep a region nearest to square.
proc scan_regions {flops count} {
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [scan_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set best_rows 1
    set best_error Inf
    for {set rows 1} {$rows <= $count} {incr rows} {
        if {$count % $rows != 0} {
            continue
        }
        set columns [expr {$count / $rows}]
        set error [expr {abs(log(($width / double($columns)) / ($height / double($rows))))}]
        if {$error < $best_error} {
            set best_rows $rows
            set best_error $error
        }
    }
    set rows $best_rows
    set columns [expr {$count / $rows}]

    set total [llength $flops]
    set sizes {}
    for {set k 0} {$k < $count} {incr k} {
        lappend sizes [expr {$total / $count + ($k < $total % $count)}]
    }

    set keyed {}
    foreach inst $flops {
        lassign [scan_centre $inst] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set regions {}
    set first 0
    for {set row 0} {$row < $rows} {incr row} {
        set row_sizes [lrange $sizes [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
        set row_size [tcl::mathop::+ {*}$row_sizes]
        set slab [lsort -integer -index 0 [lrange $keyed $first [expr {$first + $row_size - 1}]]]
        incr first $row_size
        set start 0
        foreach size $row_sizes {
            lappend regions [lrange $slab $start [expr {$start + $size - 1}]]
            incr start $size
        }
    }
    return $regions
}

# Serpentine of horizontal bands. The band count is even, so the chain ends
# on the side where it starts, the side nearest the scan input pin.
proc scan_serpentine {region pin_x pin_y} {
    set xs [lmap item $region {lindex $item 0}]
    set ys [lmap item $region {lindex $item 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width  [expr {max(1.0, $x1 - $x0)}]
    set height [expr {max(1.0, $y1 - $y0)}]

    set band_height [expr {sqrt(3.0 * $width * $height / [llength $region])}]
    set bands [expr {max(2, round($height / $band_height))}]
    set bands [expr {$bands + $bands % 2}]
    set band_height [expr {$height / $bands + 1e-6}]

    set upward  [expr {abs($pin_y - $y0) <= abs($pin_y - $y1)}]
    set eastward [expr {abs($pin_x - $x0) <= abs($pin_x - $x1)}]
    set keyed {}
    foreach item $region {
        lassign $item x y inst
        set band [expr {min($bands - 1, int(($y - $y0) / $band_height))}]
        if {!$upward} {
            set band [expr {$bands - 1 - $band}]
        }
        set along [expr {($band % 2 == 0) == $eastward ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# ============================================================================
# Chain order
# ============================================================================

set chains {}
set chain_clocks {}
set chain_index 0
foreach {clock_port chain_count} $scan_domains {
    set members {}
    foreach inst $scan_flops {
        if {$::scan_domain_of($inst) eq $clock_port} {
            lappend members $inst
        }
    }
    foreach region [scan_regions $members $chain_count] {
        set pin [$scan_block findBTerm "scan_in\[$chain_index\]"]
        if {$pin eq "NULL"} {
            error "scan_stitch: no port scan_in\[$chain_index\]"
        }
        set box [$pin getBBox]
        set order [scan_serpentine $region [$box xMin] [$box yMin]]

        # A second stage follows its first stage, so that the first stage
        # feeds nothing else and never ends a chain.
        foreach first [dict keys $first_stages] {
            if {![dict exists $second_stage_of $first] || [llength [dict get $second_stage_of $first]] != 1} {
                continue
            }
            set second [dict get $second_stage_of $first]
            set at [lsearch -exact $order $first]
            set from [lsearch -exact $order $second]
            if {$at < 0 || $from < 0} {
                continue
            }
            set order [lreplace $order $from $from]
            set at [lsearch -exact $order $first]
            set order [linsert $order [expr {$at + 1}] $second]
        }
        if {[dict exists $first_stages [lindex $order end]]} {
            set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
        }
        if {[dict exists $first_stages [lindex $order end]]} {
            error "scan_stitch: chain $chain_index ends on synchronizer [plain_name [lindex $order end]]"
        }

        lappend chains $order
        lappend chain_clocks $clock_port
        incr chain_index
    }
}

set port_count 0
foreach bterm [$scan_block getBTerms] {
    if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
        incr port_count
    }
}
if {$port_count != [llength $chains]} {
    error "scan_stitch: [llength $chains] chains for $port_count scan_in ports"
}

# ============================================================================
# Stitching
# ============================================================================

# The last Q takes the place of the tie cell at the scan output, behind the
# port buffer if there is one. Ties and buffers left without loads go.
proc scan_prune {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
            break
        }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] > 1} {
            break
        }
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

set pruned 0
set chain_index 0
foreach order $chains {
    set in_port [$scan_block findBTerm "scan_in\[$chain_index\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $scan_block "scan_in\[$chain_index\]"]
        $in_port connect $previous
    } elseif {[llength [$previous getITerms]] > 0} {
        error "scan_stitch: scan_in\[$chain_index\] already has loads"
    }
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set out_port [$scan_block findBTerm "scan_out\[$chain_index\]"]
    if {$out_port eq "NULL"} {
        error "scan_stitch: no port scan_out\[$chain_index\]"
    }
    set port_net [$out_port getNet]
    set driver [driver_of $port_net]
    set inputs {}
    if {$driver ne "NULL"} {
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
    }
    if {[llength $inputs] == 1} {
        set load [lindex $inputs 0]
        set old_net [$load getNet]
        $load disconnect
        $load connect $previous
        incr pruned [scan_prune $old_net]
    } elseif {$driver eq "NULL" || [string match *tie* [[$driver getMaster] getName]]} {
        $out_port connect $previous
        if {$port_net ne "NULL"} {
            incr pruned [scan_prune $port_net]
        }
    } else {
        error "scan_stitch: scan_out\[$chain_index\] is driven by logic ([plain_name $driver])"
    }
    incr chain_index
}
puts "scan_stitch: $pruned tie and buffer cells removed from the scan outputs"

# ============================================================================
# Report
# ============================================================================

file mkdir [file dirname $scan_chains_file]
set chain_report [open $scan_chains_file w]
puts $chain_report "# chain clock length first last, then flop chain position name"
puts "scan_stitch: chain clock length wire_mm first last"
set chain_index 0
foreach order $chains clock_port $chain_clocks {
    set box [[$scan_block findBTerm "scan_in\[$chain_index\]"] getBBox]
    set wire 0
    set from [list [$box xMin] [$box yMin]]
    foreach inst $order {
        set to [scan_centre $inst]
        set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set from $to
    }
    set box [[$scan_block findBTerm "scan_out\[$chain_index\]"] getBBox]
    set wire [expr {$wire + abs([$box xMin] - [lindex $from 0]) + abs([$box yMin] - [lindex $from 1])}]

    set line [format "chain %2d %-8s %5d %s %s" $chain_index $clock_port [llength $order] \
        [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
    puts [format "scan_stitch: chain %2d %-8s %5d %6.1f %s %s" $chain_index $clock_port [llength $order] \
        [expr {[microns $wire] / 1000.0}] [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
    puts $chain_report $line
    incr chain_index
}
set chain_index 0
foreach order $chains {
    set position 0
    foreach inst $order {
        puts $chain_report "flop $chain_index $position [plain_name $inst]"
        incr position
    }
    incr chain_index
}
close $chain_report

puts [format "scan_stitch: %d flops in %d chains, %.1f s" [llength $scan_flops] [llength $chains] \
    [expr {([clock milliseconds] - $scan_start) / 1000.0}]]
