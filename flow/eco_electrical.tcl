# Slew and capacitance repair on sign-off's parasitics (5_6_electrical)
#
# The ECO stage before this one extracts with the layout tool's own
# extractor, and its last reroute can detour nets after it has sized their
# drivers. Here the routed layout is timed on the SPEF that flow/extract.tcl
# gives, as sign-off extracts it, and only the nets over a limit are
# repaired and routed again. A layout with no such net passes unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

# The functional mode as sign-off reads it. The layout mode's limit of 0.6 ns
# on every edge would have a thousand nets of a routed DES layout repaired
# and routed again.
set ::SIGNOFF_MODE func
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# Cells before the repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc changed_cells { } {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if { ![info exists ::before($name)]
             || $::before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
            lappend changed $inst
        }
    }
    return $changed
}

global_route -start_incremental

# With ECO_PATH_SLEW, a driver on a path that misses setup whose edge is
# slower than that many ns gets a buffer (ECO_PATH_BUFFER) on its net. Such a
# driver is a small gate left with a long wire, whose own delay and whose
# load's delay the repair below leaves as long as the edge is within its
# limit.
if {[info exists ::env(ECO_PATH_SLEW)]} {
    with_output_to_variable report {
        report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
            -fields {slew cap fanout} -digits 3
    }
    set slow_nets {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s+[0-9]+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> slew pin]
                && $slew > $::env(ECO_PATH_SLEW)} {
            set net [get_nets -of_objects [get_pins $pin]]
            dict set slow_nets [get_full_name $net] $net
        }
    }
    set count 0
    dict for {name net} $slow_nets {
        insert_buffer -buffer_cell $::env(ECO_PATH_BUFFER) -net $net -buffer_name path_buffer -net_name path_net
        incr count
    }
    puts "electrical repair: $count slow nets on late paths buffered"
}

# The SRAMs' read data pins stay over the capacitance limit, whose Liberty
# figure is in the wrong unit, and repair leaves them alone. A layout whose
# repair changes no cell is written as it came.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
if { [llength [changed_cells]] == 0 } {
    puts "electrical repair: no cell changed"
    write_db $output
    exit
}
remove_fillers

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# The wires of every net on a new, resized or moved cell are routed again
set changed [changed_cells]
array set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] } {
            continue
        }
        set rerouted([$net getName]) $net
    }
}
foreach {name net} [array get rerouted] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
    }
}
puts "electrical repair: [llength $changed] cells new, resized or moved, [array size rerouted] nets routed again"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1]
# A further call goes on from the wires that the last one left, and closes
# what the first call leaves in the crowded corner. Rerouted nets can break
# the antenna rules again.
detailed_route {*}$route_args
set calls 1
while { ([detailed_route_num_drvs] > 0 || [check_antennas]) && $calls < 8 } {
    repair_antennas
    detailed_route {*}$route_args
    incr calls
}
if { [detailed_route_num_drvs] > 0 } {
    error "electrical repair: [detailed_route_num_drvs] routing violations left after $calls calls"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $output
