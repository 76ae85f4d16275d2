# Registers moved beside the logic they serve, on the routed DES layout
#
# The registers (RELOCATE_REGISTERS) and the logic of their cones that stands
# east of RELOCATE_EAST_OF go west of that line: the cone is followed from
# the registers' data inputs upstream and from their outputs downstream,
# through cells east of the line and through buffers and inverters, and a
# cell joins only where all its loads are in the cone or west of the line, so
# that no new wire crosses back. The repeaters of the cone are taken out
# (with one inverter kept where a load needs the other polarity), the rest is
# placed at the middle of the cone's pins west of the line, or beside
# RELOCATE_BESIDE, the registers' clock pins go to the nearest leaves of the
# same clock with room under the fanout limit, and delay cells left without a
# load are removed. Only moved and new cells are legalized and only their
# nets routed again. The routed repair then buffers the wires that now
# cross, as in 5_9_eco. The DES layout moves two reset synchronizers beside
# their scan bypass muxes this way (5_6_reset, 5_13_reset).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RELOCATE_INPUT)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(RELOCATE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_of [expr {round($::env(RELOCATE_EAST_OF) * $dbu)}]
set leaf_limit $::env(RELOCATE_LEAF_FANOUT)
set tree_limit $::env(RELOCATE_TREE_FANOUT)
set inverter_master $::env(RELOCATE_INVERTER)

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return "([um $x], [um $y])"
}

# Cells that hold state or are macros stop the cone
proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[string match {*dll*} [$master getName]] || [string match {*lgcp*} [$master getName]]} {
        return 1
    }
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match {*dfrbp*} [$master getName]]
}

# A buffer or inverter: one signal input and one output
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[0-9]+$} $name]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_[0-9]+$} $name]} {
        return inverter
    }
    return ""
}

proc is_east {inst} {
    lassign [$inst getLocation] x y
    return [expr {$x > $::east_of}]
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend found $iterm
        }
    }
    return $found
}

proc signal_outputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# A cell may enter the cone where it is combinational and east of the line or
# a repeater
proc may_enter {inst} {
    if {[is_sequential $inst]} {
        return 0
    }
    return [expr {[is_east $inst] || [repeater_kind $inst] ne ""}]
}

set registers {}
foreach inst [$block getInsts] {
    foreach pattern $::env(RELOCATE_REGISTERS) {
        if {[string match $pattern [$inst getName]]} {
            lappend registers $inst
            break
        }
    }
}
if {[llength $registers] == 0} {
    error "relocate: no register matches $::env(RELOCATE_REGISTERS)"
}
set in_cone {}
foreach inst $registers {
    dict set in_cone [$inst getName] register
}

# Upstream from the data inputs, downstream from the outputs
set candidates {}
set directions {}
set queue {}
foreach inst $registers {
    foreach iterm [signal_inputs $inst] {
        set mterm [[$iterm getMTerm] getName]
        if {$mterm ne "D"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne ""} {
            lappend queue [list up [$driver getInst]]
        }
    }
    foreach iterm [signal_outputs $inst] {
        foreach load [loads_of [$iterm getNet]] {
            lappend queue [list down [$load getInst]]
        }
    }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item direction inst
    set name [$inst getName]
    if {[dict exists $candidates $name] || [dict exists $in_cone $name] || ![may_enter $inst]} {
        continue
    }
    dict set candidates $name $inst
    dict set directions $name $direction
    if {$direction eq "up"} {
        foreach iterm [signal_inputs $inst] {
            set driver [driver_of [$iterm getNet]]
            if {$driver ne ""} {
                lappend queue [list up [$driver getInst]]
            }
        }
    } else {
        foreach iterm [signal_outputs $inst] {
            foreach load [loads_of [$iterm getNet]] {
                lappend queue [list down [$load getInst]]
            }
        }
    }
}

# A candidate stays only while each of its loads is in the cone or west of
# the line. A repeater west of the line that was reached upstream stays only
# while all its loads are in the cone, so that no buffer of the west logic's
# own nets is taken out.
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
        set strict [expr {[dict get $directions $name] eq "up" && ![is_east $inst]}]
        foreach iterm [signal_outputs $inst] {
            foreach load [loads_of [$iterm getNet]] {
                set other [$load getInst]
                set other_name [$other getName]
                if {[dict exists $candidates $other_name] || [dict exists $in_cone $other_name]} {
                    continue
                }
                if {$strict || [is_east $other]} {
                    dict unset candidates $name
                    set changed 1
                    break
                }
            }
            if {![dict exists $candidates $name]} {
                break
            }
        }
    }
}
# Cells that no longer reach the registers through the cone leave it
set reach {}
set queue $registers
while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [concat [signal_inputs $inst] [signal_outputs $inst]] {
        set net [$iterm getNet]
        foreach other_iterm [$net getITerms] {
            set other [$other_iterm getInst]
            set other_name [$other getName]
            if {[dict exists $candidates $other_name] && ![dict exists $reach $other_name]} {
                dict set reach $other_name 1
                lappend queue $other
            }
        }
    }
}
set repeaters {}
set logic {}
dict for {name inst} $candidates {
    if {![dict exists $reach $name]} {
        continue
    }
    if {[repeater_kind $inst] ne ""} {
        dict set repeaters $name $inst
    } else {
        lappend logic $inst
    }
    dict set in_cone $name cell
}
foreach inst $registers {
    utl::info FLW 951 "relocate: register [$inst getName] at [place_of $inst]"
}
foreach inst $logic {
    utl::info FLW 952 "relocate: logic [$inst getName] [[$inst getMaster] getName] at [place_of $inst]"
}
dict for {name inst} $repeaters {
    utl::info FLW 953 "relocate: repeater $name [[$inst getMaster] getName] at [place_of $inst]"
}

# The target: the middle of the pins west of the line on the cone's nets,
# each net's own middle counted once. The clock, reset and scan pins of the
# registers do not count.
set skip_pins [concat CLK SCD $::env(RELOCATE_TREE_PINS)]
set sum_x 0.0
set sum_y 0.0
set count 0
set seen_nets {}
foreach inst [concat $registers $logic [dict values $repeaters]] {
    foreach iterm [concat [signal_inputs $inst] [signal_outputs $inst]] {
        if {[lsearch -exact $skip_pins [[$iterm getMTerm] getName]] >= 0} {
            continue
        }
        set net [$iterm getNet]
        if {[dict exists $seen_nets [$net getName]]} {
            continue
        }
        dict set seen_nets [$net getName] 1
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other_iterm [$net getITerms] {
            set other [$other_iterm getInst]
            if {[dict exists $in_cone [$other getName]] || [is_east $other]} {
                continue
            }
            lassign [$other getLocation] x y
            set net_x [expr {$net_x + $x}]
            set net_y [expr {$net_y + $y}]
            incr pins
        }
        if {$pins > 0} {
            set sum_x [expr {$sum_x + $net_x / $pins}]
            set sum_y [expr {$sum_y + $net_y / $pins}]
            incr count
        }
    }
}
# A reset synchronizer goes beside the cell that its chain feeds
# (RELOCATE_BESIDE), since its scan output's load would pull it back
if {[info exists ::env(RELOCATE_BESIDE)]} {
    set beside [$block findInst $::env(RELOCATE_BESIDE)]
    if {$beside eq "NULL"} {
        error "relocate: no cell $::env(RELOCATE_BESIDE)"
    }
    lassign [$beside getLocation] target_x target_y
} elseif {$count == 0} {
    error "relocate: the cone has no pin west of the line"
} else {
    set target_x [expr {round(double($sum_x) / $count)}]
    set target_y [expr {round(double($sum_y) / $count)}]
}
utl::info FLW 954 "relocate: [llength $registers] registers, [llength $logic] cells of logic and\
    [dict size $repeaters] repeaters; target ([um $target_x], [um $target_y]) from $count nets"
report_worst_slack -max
report_tns

remove_fillers
global_route -start_incremental

array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched_nets {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched_nets [$net getName] 1
    }
}

# Repeaters out: each load outside them goes to the net at the root of its
# chain, or to one new inverter of that net where its polarity is the other
set new_count 0
set roots {}
dict for {name inst} $repeaters {
    set input [lindex [signal_inputs $inst] 0]
    set driver [driver_of [$input getNet]]
    if {$driver eq "" || [dict exists $repeaters [[$driver getInst] getName]]} {
        continue
    }
    dict set roots [[$input getNet] getName] [$input getNet]
}
dict for {root_name root} $roots {
    # Loads beyond the repeaters, with the number of inverters before them
    set even {}
    set odd {}
    set stack {}
    foreach load [loads_of $root] {
        lappend stack [list $load 0]
    }
    while {[llength $stack] > 0} {
        set stack [lassign $stack item]
        lassign $item load parity
        set inst [$load getInst]
        if {[dict exists $repeaters [$inst getName]]} {
            set step [expr {[repeater_kind $inst] eq "inverter"}]
            set output [lindex [signal_outputs $inst] 0]
            foreach next [loads_of [$output getNet]] {
                lappend stack [list $next [expr {($parity + $step) % 2}]]
            }
        } elseif {$parity == 0} {
            lappend even $load
        } else {
            lappend odd $load
        }
    }
    foreach load $even {
        touch [$load getNet]
        $load disconnect
        $load connect $root
    }
    if {[llength $odd] > 0} {
        set master [[ord::get_db] findMaster $inverter_master]
        if {$master eq "NULL"} {
            error "relocate: no cell $inverter_master"
        }
        set inverter [odb::dbInst_create $block $master relocate_inv_$new_count]
        set net [odb::dbNet_create $block relocate_net_$new_count]
        incr new_count
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $net
        foreach load $odd {
            touch [$load getNet]
            $load disconnect
            $load connect $net
        }
        $inverter setLocation $target_x $target_y
        $inverter setPlacementStatus PLACED
        touch $net
    }
    touch $root
    utl::info FLW 955 "relocate: net $root_name takes [llength $even] loads back, [llength $odd] through an inverter"
}
dict for {name inst} $repeaters {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        touch $net
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched_nets [$net getName]
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# The cone to the target; legalization places it and nothing else
foreach inst [concat $registers $logic] {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]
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
foreach inst [concat $registers $logic] {
    utl::info FLW 958 "relocate: [$inst getName] now at [place_of $inst]"
}

# The registers' clocks, once they stand in their new places: the nearest
# leaf of the same clock that has room under RELOCATE_LEAF_FANOUT sinks with
# the register and has taken no other moved register, so that no leaf net
# grows by more than one branch. Between a leaf and a pin there may be delay
# cells of the later clocks, which go where they are left without a load.
proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set delay_cells {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "relocate: clock net [$net getName] has no driver"
        }
        set driver_inst [$driver getInst]
        if {[string match clkbuf_leaf_* [$driver_inst getName]]} {
            return [list $net $delay_cells]
        }
        lappend delay_cells $driver_inst
        set net [[lindex [signal_inputs $driver_inst] 0] getNet]
    }
}
proc leaf_clock {net} {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> clock_name]} {
        return ""
    }
    return $clock_name
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
array set added_sinks {}
foreach inst $registers {
    lassign [leaf_of $inst] old_leaf delay_cells
    set clock_name [leaf_clock $old_leaf]
    if {$clock_name eq ""} {
        error "relocate: clock leaf [$old_leaf getName] of [$inst getName] has no clock name"
    }
    lassign [$inst getLocation] register_x register_y
    set near {}
    foreach leaf_inst $leaves {
        set net [[lindex [signal_outputs $leaf_inst] 0] getNet]
        if {[leaf_clock $net] ne $clock_name} {
            continue
        }
        lassign [$leaf_inst getLocation] x y
        lappend near [list [expr {abs($x - $register_x) + abs($y - $register_y)}] $net]
    }
    set chosen ""
    foreach leaf [lsort -integer -index 0 $near] {
        lassign $leaf distance net
        set name [$net getName]
        if {[info exists added_sinks($name)] || [llength [loads_of $net]] + 1 > $leaf_limit} {
            continue
        }
        set chosen $net
        set added_sinks($name) 1
        break
    }
    if {$chosen eq ""} {
        error "relocate: no leaf of $clock_name with room for [$inst getName]"
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    touch $net
    $clock_pin disconnect
    $clock_pin connect $chosen
    touch $chosen
    foreach delay_cell $delay_cells {
        set output [lindex [signal_outputs $delay_cell] 0]
        set out_net [$output getNet]
        if {[llength [loads_of $out_net]] > 0} {
            break
        }
        foreach iterm [$delay_cell getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
                touch $pin_net
                $iterm disconnect
            }
        }
        if {[llength [$out_net getITerms]] == 0} {
            dict unset touched_nets [$out_net getName]
            odb::dbNet_destroy $out_net
        }
        utl::info FLW 956 "relocate: delay cell [$delay_cell getName] removed"
        odb::dbInst_destroy $delay_cell
    }
    utl::info FLW 957 "relocate: [$inst getName] clocked from [$chosen getName], [llength [loads_of $chosen]] sinks"
}

# The registers' reset and scan enable pins: the nearest net of the same
# signal (the same net behind buffers) with room under RELOCATE_TREE_FANOUT
# loads with the register
proc root_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {[repeater_kind $inst] ne "buffer"} {
            return $net
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
}
foreach pin_name $::env(RELOCATE_TREE_PINS) {
    foreach inst $registers {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set root [[root_of [$iterm getNet]] getName]
        lassign [$inst getLocation] register_x register_y
        set best ""
        set best_distance ""
        foreach other [$block getInsts] {
            if {[dict exists $in_cone [$other getName]]} {
                continue
            }
            set other_iterm [$other findITerm $pin_name]
            if {$other_iterm eq "NULL" || [$other_iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$other getLocation] x y
            set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
            if {$best ne "" && $distance >= $best_distance} {
                continue
            }
            set net [$other_iterm getNet]
            set name [$net getName]
            if {[llength [loads_of $net]] + 1 > $tree_limit || [[root_of $net] getName] ne $root} {
                continue
            }
            set best $net
            set best_distance $distance
        }
        if {$best eq ""} {
            error "relocate: no net of $root with room for [$inst getName]/$pin_name"
        }
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $best
        touch $best
        utl::info FLW 960 "relocate: [$inst getName]/$pin_name from [$best getName] (root $root)"
    }
}

# Nets of moved and new cells are routed again
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
utl::info FLW 959 "relocate: $moved cells moved or new, $rerouted nets routed again"
global_route -end_incremental
set stem [file rootname $::env(RELOCATE_OUTPUT)]
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
detailed_route {*}$route_args
set calls 1
while {([detailed_route_num_drvs] > 0 || [check_antennas]) && $calls < 8} {
    repair_antennas
    detailed_route {*}$route_args
    incr calls
}
if {[detailed_route_num_drvs] > 0} {
    error "relocate: [detailed_route_num_drvs] routing violations left after $calls calls"
}

# The routed repair, as in 5_9_eco, for the wires that now cross
set_extraction_rules_file $::env(RELOCATE_RULES)
extract_parasitics -lef_res
report_worst_slack -max
report_worst_slack -min
report_tns
repair_routed_timing -setup_margin $::env(RELOCATE_SETUP_MARGIN) -hold_margin 0.1 -all_gains \
    -extract_args {-lef_res}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/$::env(RELOCATE_OUTPUT)
