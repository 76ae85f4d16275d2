# Scan chains stitched by location after a first global placement
#
# Flops are grouped by the clock port at the root of their clock net, ordered
# along a Hilbert curve over the core, and cut into chains of equal length:
# SCAN_CHAINS_CLK on clk and SCAN_CHAINS_ING_CLK on ing_clk, on scan_in[i] and
# scan_out[i] in that order. A synchronizer's first stage is always followed
# by its second stage, so that no chain ends on a first stage and the scan
# path adds no load to the crossing.

set ::block [ord::get_db_block]
set block $::block

# First placement, where the pins are fixed and the flow skipped its own
set placed 0
set movable 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr movable
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}
if {$placed < $movable / 2} {
    global_placement -density [place_density_with_lb_addon] -overflow 0.3 -skip_routability
}

# Clock root of a clock pin, through buffers, inverters and clock gates
set ::clock_roots {}

proc clock_root {iterm} {
    set net [$iterm getNet]
    set inverted 0
    set visited {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::clock_roots $name]} {
            lassign [dict get $::clock_roots $name] root parity
            set result [list $root [expr {$parity ^ $inverted}]]
            break
        }
        lappend visited $name $inverted
        set result {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set result [list [$bterm getName] $inverted]
            }
        }
        if {[llength $result] > 0} {
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            set result [list "" $inverted]
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match *gcp* $cell]} {
            set next CLK
        } elseif {[string match sg13g2_buf_* $cell]} {
            set next A
        } elseif {[string match sg13g2_inv_* $cell]} {
            set next A
            set inverted [expr {!$inverted}]
        } else {
            set result [list "logic at [[$driver getInst] getName]" $inverted]
            break
        }
        set net [[[$driver getInst] findITerm $next] getNet]
    }
    if {$net eq "NULL"} {
        set result [list "" $inverted]
    }
    lassign $result root parity
    foreach {name parity_there} $visited {
        dict set ::clock_roots $name [list $root [expr {$parity ^ $parity_there}]]
    }
    return $result
}

# Hilbert index of a point on an n by n grid
proc hilbert {n x y} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

# Flops by clock domain, and synchronizer pairs by name
set flops {}
set by_name {}
set faults {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {$root ni {clk ing_clk} || $inverted} {
        lappend faults "[$inst getName] (clock $root, inverted $inverted)"
        continue
    }
    dict lappend flops $root $inst
    set base [lindex [split [$inst getName] \$] 0]
    dict set by_name $base $inst
}
if {[llength $faults] > 0} {
    utl::error FLW 921 "scan: [llength $faults] flops on no rising edge of clk or ing_clk, such as [lindex $faults 0]"
}

set core [$block getCoreArea]
set grid 1024
set span [expr {max([$core dx], [$core dy])}]
set followers {}
foreach base [dict keys $by_name] {
    if {[regexp {^(.*)\.stage1(.*)$} $base -> head tail] && [dict exists $by_name "$head.stage2$tail"]} {
        dict set followers [dict get $by_name $base] [dict get $by_name "$head.stage2$tail"]
    }
}
set second_stages [dict values $followers]

set chains {}
set port 0
foreach {root count} [list clk $::env(SCAN_CHAINS_CLK) ing_clk $::env(SCAN_CHAINS_ING_CLK)] {
    if {![dict exists $flops $root]} {
        if {$count > 0} {
            utl::error FLW 925 "scan: no flops on $root for its $count chains"
        }
        continue
    }
    if {$count == 0} {
        utl::error FLW 926 "scan: [llength [dict get $flops $root]] flops on $root, which has no chains"
    }
    set units {}
    set total 0
    foreach inst [dict get $flops $root] {
        if {$inst in $second_stages} {
            continue
        }
        set members [list $inst]
        if {[dict exists $followers $inst]} {
            lappend members [dict get $followers $inst]
        }
        lassign [$inst getLocation] x y
        set gx [expr {min($grid - 1, int(double($x - [$core xMin]) / $span * $grid))}]
        set gy [expr {min($grid - 1, int(double($y - [$core yMin]) / $span * $grid))}]
        lappend units [list [hilbert $grid [expr {max(0, $gx)}] [expr {max(0, $gy)}]] $members]
        incr total [llength $members]
    }
    set units [lsort -integer -index 0 $units]
    set chain {}
    set done 0
    set index 1
    foreach unit $units {
        lappend chain {*}[lindex $unit 1]
        incr done [llength [lindex $unit 1]]
        if {$done >= round(double($index) * $total / $count) && $index < $count} {
            lappend chains [list $port $root $chain]
            set chain {}
            incr port
            incr index
        }
    }
    lappend chains [list $port $root $chain]
    incr port
}

# Stitch: scan_in to the first flop, Q to the next scan data pin, the last Q
# to scan_out in place of the RTL's tie-off
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 922 "scan: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

set listing {}
foreach chain $chains {
    lassign $chain port root members
    set previous [port_net "scan_in\[$port\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set last [lindex $members end]
    if {$last in [dict keys $followers]} {
        utl::error FLW 923 "scan: chain $port ends on the first stage [$last getName]"
    }

    set out [$block findBTerm "scan_out\[$port\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $out connect $previous

    utl::info FLW 924 "scan: chain $port on $root, [llength $members] flops"
    lappend listing "chain $port $root [llength $members]"
    foreach inst $members {
        lappend listing "  [$inst getName]"
    }
}

set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle [join $listing \n]
close $handle
