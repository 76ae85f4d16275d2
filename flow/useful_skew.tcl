# Useful skew on the routed DES layout (5_8_skew)
#
# The last setup misses end at registers whose data crosses the band in one
# cycle, while the paths that start at them stay inside a unit. Such a
# register takes a delay cell between its clock leaf net and its clock pin:
# the smallest cell that covers what its inputs miss (less USKEW_MARGIN), or
# else the largest that the slack at its outputs leaves. The timing is then
# updated and the choice made again, so that chains of registers take their
# delay in steps. A clock gate whose enable misses can be treated the same
# way (USKEW_GATES=1). Hold is then repaired with the shift paths included, and
# only the changed nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(USKEW_INPUT)

# Setup in the functional mode, with the port delays on the built tree. The
# layout mode would also time the core reset through both synchronizers'
# scan bypasses, which neither mode has.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(USKEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(USKEW_SPEF_SLOW)
read_spef -corner fast $::env(USKEW_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set margin $::env(USKEW_MARGIN)
set cells {}
foreach item $::env(USKEW_CELLS) {
    lassign [split $item :] name delay
    if {[get_lib_cells -quiet */$name] eq ""} {
        error "useful skew: no cell $name in the libraries"
    }
    lappend cells [list $name $delay]
}

remove_fillers
global_route -start_incremental

# Cells before the change
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The worst setup slack of a cell's pins in one direction, or an empty string
# when no path is timed there
proc pin_slack {cell direction} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc choose_cell {need room} {
    set fit ""
    foreach item $::cells {
        lassign $item name delay
        if {$delay > $room} {
            break
        }
        set fit $name
        if {$delay >= $need} {
            break
        }
    }
    return $fit
}

# Registers, and with USKEW_GATES=1 clock gates too. A gate's delay moves
# every register below it, so a gate is judged by the worst slack at those
# registers' outputs. An SRAM's clock pin stands where the routes are crowded.
set gates [expr {[info exists ::env(USKEW_GATES)] && $::env(USKEW_GATES)}]

proc is_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

proc movable {inst} {
    if {$::gates && [is_gate $inst]} {
        return 1
    }
    return [string match *dfrbp* [[$inst getMaster] getName]]
}

# Registers below a clock net, through the tree's buffers and inverters
proc clock_sinks {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match *buf* $master] || [string match *inv* $master] || [string match *dly* $master]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found {*}[clock_sinks [get_nets -of_objects $output]]
            }
        } else {
            lappend found $cell
        }
    }
    return $found
}

proc output_slack {cell inst} {
    if {![is_gate $inst]} {
        return [pin_slack $cell output]
    }
    set worst ""
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach register [clock_sinks [get_nets -of_objects $output]] {
            set slack [pin_slack $register output]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc clock_pin {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

# With USKEW_FANOUT=1, a register whose outputs leave too little room for the
# delay it needs has the registers at the ends of those paths clocked later
# first, where their own outputs allow, so that it can follow in a later pass
proc fanout_moves {cell need} {
    set target ""
    foreach item $::cells {
        lassign $item name delay
        if {$delay >= $need} {
            set target $delay
            break
        }
    }
    if {$target eq ""} {
        return
    }
    set limit [expr {$target + $::margin}]
    foreach path [find_timing_paths -from $cell -path_delay max -slack_max $limit \
                      -group_path_count 64 -endpoint_path_count 1] {
        set end [get_cells -of_objects [get_property $path endpoint]]
        set name [get_full_name $end]
        set inst [$::block findInst $name]
        if {[dict exists $::chosen $name] || $inst eq "NULL" || ![movable $inst]} {
            continue
        }
        set clock [clock_pin $end]
        set out_slack [output_slack $end $inst]
        if {$clock eq "" || $out_slack eq ""} {
            continue
        }
        set choice [choose_cell [expr {$limit - [get_property $path slack]}] [expr {$out_slack - $::margin}]]
        if {$choice eq ""} {
            continue
        }
        dict lappend ::groups [list [get_full_name [get_nets -of_objects $clock]] $choice] $clock
        dict set ::chosen $name 1
    }
}

set fanout [expr {[info exists ::env(USKEW_FANOUT)] && $::env(USKEW_FANOUT)}]
set added 0
set delayed {}
for {set pass 1} {$pass <= $::env(USKEW_PASSES)} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $margin -sort_by_slack]
    set groups {}
    set chosen {}
    set seen {}
    foreach path $paths {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        set name [get_full_name $cell]
        if {[dict exists $seen $name] || [dict exists $chosen $name]} {
            continue
        }
        dict set seen $name 1
        set inst [$block findInst $name]
        set clock [clock_pin $cell]
        if {$inst eq "NULL" || ![movable $inst] || $clock eq ""} {
            continue
        }
        set in_slack [pin_slack $cell input]
        set out_slack [output_slack $cell $inst]
        if {$in_slack eq "" || $out_slack eq ""} {
            continue
        }
        set need [expr {$margin - $in_slack}]
        set room [expr {$out_slack - $margin}]
        set choice ""
        if {$need > 0 && $room > 0} {
            set choice [choose_cell $need $room]
        }
        if {$choice eq ""} {
            if {$fanout && $need > 0} {
                fanout_moves $cell $need
            }
            continue
        }
        dict lappend groups [list [get_full_name [get_nets -of_objects $clock]] $choice] $clock
        dict set chosen $name 1
    }

    if {[dict size $groups] == 0} {
        utl::info FLW 931 "useful skew pass $pass: nothing to delay"
        break
    }
    set count 0
    dict for {key pins} $groups {
        lassign $key net choice
        insert_buffer -buffer_cell $choice -load_pins $pins \
            -buffer_name uskew_${pass}_${count} -net_name uskew_net_${pass}_${count}
        incr count
        incr added
    }
    dict for {name value} $chosen {
        dict set delayed $name 1
    }
    utl::info FLW 932 "useful skew pass $pass: [llength $paths] endpoints under the margin, $count delay cells on [dict size $chosen] registers"
    report_worst_slack -max
    report_tns
}
utl::info FLW 933 "useful skew: $added delay cells, [dict size $delayed] registers clocked later"

# Hold on the paths into the delayed registers, with scan_en and scan_mode
# free as in the layout mode, so that the shift paths are repaired too
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(USKEW_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets of new, resized or moved cells are routed again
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
utl::info FLW 934 "useful skew: $changed cells new, resized or moved, [array size rerouted] nets routed again"

global_route -end_incremental
set stem [file rootname $::env(USKEW_OUTPUT)]
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
detailed_route {*}$route_args
set calls 1
while {([detailed_route_num_drvs] > 0 || [check_antennas]) && $calls < 4} {
    repair_antennas
    detailed_route {*}$route_args
    incr calls
}
if {[detailed_route_num_drvs] > 0} {
    error "useful skew: [detailed_route_num_drvs] routing violations left after $calls calls"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(USKEW_OUTPUT)
