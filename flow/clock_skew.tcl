# Later clock at the parser's slot write register (5_5_skew, DES revision)
#
# The register stands beside its readers in the south-east, and the parser's
# write data logic reaches it across the die, while its own outputs only go
# to the quarantine's staging registers nearby. Delay cells on its clock
# leaf nets move time from the output side to the input side. Hold on the
# input side is repaired on the changed layout, and only the changed nets
# are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SKEW_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SKEW_SPEF_SLOW)
read_spef -corner fast $::env(SKEW_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Cells before the change
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock pins of the registers, by leaf net. SKEW_REGISTERS matches instance
# names, SKEW_EXCLUDE takes some out again.
set groups {}
foreach cell [get_cells $::env(SKEW_REGISTERS)] {
    if {[string match $::env(SKEW_EXCLUDE) [get_full_name $cell]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
}
utl::info FLW 921 "skew: [dict size $groups] leaf nets, [llength [concat {*}[dict values $groups]]] clock pins"

set index 0
dict for {net pins} $groups {
    for {set stage 0} {$stage < $::env(SKEW_STAGES)} {incr stage} {
        insert_buffer -buffer_cell $::env(SKEW_CELL) -load_pins $pins \
            -buffer_name skew_${index}_${stage} -net_name skew_net_${index}_${stage}
    }
    incr index
}

# Hold on the paths into the register, which now takes its clock later. The
# layout mode of the constraints times the scan paths too.
repair_timing -hold -hold_margin $::env(SKEW_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min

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
utl::info FLW 922 "skew: $changed cells new, resized or moved, [array size rerouted] nets routed again"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_skew_drc.rpt -verbose 1]
detailed_route {*}$route_args
set calls 1
while {([detailed_route_num_drvs] > 0 || [check_antennas]) && $calls < 4} {
    repair_antennas
    detailed_route {*}$route_args
    incr calls
}
if {[detailed_route_num_drvs] > 0} {
    error "skew: [detailed_route_num_drvs] routing violations left after $calls calls"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_5_skew.odb
