# Gate sizing on sign-off's parasitics (5_17_sizing)
#
# The routed repair weighs its steps on its own extraction, on which the
# last late paths of the DES layout meet or miss by a few ps, so it stops
# there. Here the layout is timed on the SPEF that flow/extract.tcl gives, as
# sign-off extracts it, and each gate of a late path is tried at the larger
# drives of its kind. A size stays where it raises the total negative slack
# without lowering the worst setup or hold slack, and where its row has room
# for it nearby; a wire keeps its parasitics, since only the pins at its ends
# change. Only the nets of resized and shifted cells are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SIZING_INPUT)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SIZING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SIZING_SPEF_SLOW)
read_spef -corner fast $::env(SIZING_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set margin $::env(SIZING_MARGIN)
set hold_floor $::env(SIZING_HOLD_FLOOR)

array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Larger drives of the same kind: the kit names a cell by its function and
# drive (sg13g2_nand2b_1, sg13g2_nand2b_2), and drives share their pins
proc dont_use {name} {
    if {![info exists ::env(DONT_USE_CELLS)]} {
        return 0
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc larger_drives {master_name} {
    if {![regexp {^(.*)_([0-9]+)$} $master_name -> kind drive]} {
        return {}
    }
    set found {}
    foreach cell [get_lib_cells -quiet */${kind}_*] {
        set name [get_name $cell]
        if {[regexp "^${kind}_(\[0-9\]+)\$" $name -> other] && $other > $drive && ![dont_use $name]} {
            lappend found [list $other $name]
        }
    }
    set names {}
    foreach item [lsort -integer -index 0 $found] {
        lappend names [lindex $item 1]
    }
    return $names
}

# Gates of a path: combinational cells on its data part, neither clock cells
# nor the registers at its ends
proc path_gates {path} {
    set gates {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [$::block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
            continue
        }
        lappend gates $inst
    }
    return $gates
}

# A larger cell takes free sites in its own row within SIZING_REACH microns
# of it, so that legalization shifts it and its neighbours by no more than
# that. In the crowded parser column, cells legalized freely went up to tens
# of microns off, and their wires grew by more than the drive gained (d46).
remove_fillers
set reach [expr {round($::env(SIZING_REACH) * [$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach row [dict keys $rows] {
    dict set rows $row [lsort -integer -index 0 [dict get $rows $row]]
}
set taken {}
set room_check [expr {![info exists ::env(SIZING_ROOM)] || $::env(SIZING_ROOM)}]

# Free width in a cell's row within the reach, less what cells resized
# nearby have taken already
proc free_near {inst} {
    set box [$inst getBBox]
    set y [$box yMin]
    set row [dict get $::rows $y]
    lassign [lindex $row [lsearch -index 2 -exact $row [$inst getName]]] own_low own_high
    set low [expr {$own_low - $::reach}]
    set high [expr {$own_high + $::reach}]
    set used 0
    foreach item $row {
        lassign $item x0 x1
        if {$x1 <= $low || $x0 >= $high} {
            continue
        }
        set used [expr {$used + min($x1, $high) - max($x0, $low)}]
    }
    if {[dict exists $::taken $y]} {
        foreach item [dict get $::taken $y] {
            lassign $item x extra
            if {$x > $low - $::reach && $x < $high + $::reach} {
                set used [expr {$used + $extra}]
            }
        }
    }
    return [expr {$high - $low - $used}]
}

proc extra_width {inst master_name} {
    set row [dict get $::rows [[$inst getBBox] yMin]]
    lassign [lindex $row [lsearch -index 2 -exact $row [$inst getName]]] low high
    return [expr {[[[ord::get_db] findMaster $master_name] getWidth] - ($high - $low)}]
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_limit [expr {min($hold_wns, $hold_floor)}]
set resized 0
for {set pass 1} {$pass <= $::env(SIZING_PASSES)} {incr pass} {
    set tried {}
    set kept 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
        foreach inst [path_gates $path] {
            set name [$inst getName]
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set original [[$inst getMaster] getName]
            set best $original
            foreach candidate [larger_drives $original] {
                if {$room_check && [extra_width $inst $candidate] > [free_near $inst]} {
                    continue
                }
                replace_cell [get_cells $name] [lindex [get_lib_cells */$candidate] 0]
                set wns [worst_slack -max]
                set tns [total_negative_slack -max]
                if {$wns >= $setup_wns - 1e-5 && $tns > $setup_tns + 1e-4 && [worst_slack -min] >= $hold_limit} {
                    set best $candidate
                    set setup_wns $wns
                    set setup_tns $tns
                }
            }
            if {[[$inst getMaster] getName] ne $best} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
            }
            if {$best ne $original} {
                set box [$inst getBBox]
                dict lappend taken [$box yMin] [list [$box xMin] [extra_width $inst $best]]
                incr kept
                utl::info FLW 971 "sizing: $name $original to $best"
            }
        }
    }
    incr resized $kept
    utl::info FLW 972 "sizing pass $pass: [dict size $tried] gates tried, $kept resized,\
        setup [format %.4f $setup_wns] ns, total [format %.3f $setup_tns] ns"
    if {$kept == 0} {
        break
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns

set output $::env(RESULTS_DIR)/$::env(SIZING_OUTPUT)
if {$resized == 0} {
    utl::info FLW 973 "sizing: no cell changed"
    write_db $output
    exit
}

# Resized cells and their neighbours within the reach in the same row move
# in legalization, the rest stay
global_route -start_incremental
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
        if {!$room_check && abs($y - [$box yMin]) <= $reach || $y == [$box yMin]} {
            foreach item [dict get $rows $y] {
                lassign $item x0 x1 other
                if {$x1 > [$box xMin] - $reach && $x0 < [$box xMax] + $reach} {
                    dict set free $other 1
                }
            }
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set farthest 0
foreach name [dict keys $free] {
    set inst [$block findInst $name]
    lassign [lindex $before($name) 1] x0 y0
    lassign [$inst getLocation] x1 y1
    set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
}
utl::info FLW 975 "sizing: [dict size $free] cells free in legalization, moved\
    [format %.2f [expr {double($farthest) / [$block getDbUnitsPerMicron]}]] um at most"

# The wires of every net on a resized cell are routed again
array set rerouted {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set rerouted([$net getName]) $net
        }
    }
}
foreach {name net} [array get rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 974 "sizing: $changed cells resized or moved, [array size rerouted] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/[file rootname $::env(SIZING_OUTPUT)]_drc.rpt -verbose 1]
detailed_route {*}$route_args
set calls 1
while {([detailed_route_num_drvs] > 0 || [check_antennas]) && $calls < 8} {
    repair_antennas
    detailed_route {*}$route_args
    incr calls
}
if {[detailed_route_num_drvs] > 0} {
    error "sizing: [detailed_route_num_drvs] routing violations left after $calls calls"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $output
