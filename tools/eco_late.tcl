# Second ECO on the routed DES layout (5_9_eco), after the later clocks
#
# The paths that still miss cross the band on long wires behind small
# repeaters. The routed repair sizes and buffers them on extracted wires,
# shortens late nets that the router took round a crowded corner, and routes
# and extracts again after each round, which it takes back when it loses.
# The functional mode is timed: the layout mode would also time the core reset
# through both synchronizers' scan bypasses, which neither mode has.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
remove_fillers

# Extraction as in 5_4_eco, with the slow corner's capacitance. The repair
# weighs a step's area against its gain in slack; ECO_AREA_PER_PERIOD, where
# given, is the percent of area that a percent of the period is worth.
set_extraction_rules_file $::env(ECO_RULES)
if {[info exists ::env(ECO_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
}
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin 0.1 -all_gains \
    -extract_args {-lef_res}

# A net that stays over the slew limit has a driver strong enough for its
# pins but a wire that the router took far round a crowded corner (d28's
# net114343, 3 mm for 475 um). Routed again alone it finds no way, so it goes
# first and the others give way.
extract_parasitics -lef_res
with_output_to_variable report { report_check_types -max_slew -violators }
set first_nets {}
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term_name]} {
        continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
        error "eco: no pin $inst_name/$term_name in the design"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[lsearch -exact $first_nets [$net getName]] < 0} {
        lappend first_nets [$net getName]
    }
}
utl::info FLW 941 "eco: [llength $first_nets] nets over the slew limit routed again first: $first_nets"
if {[llength $first_nets] > 0} {
    global_route -start_incremental
    foreach name $first_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_9_eco_drc.rpt -verbose 1 -first_nets $first_nets]
    detailed_route {*}$route_args
    set calls 1
    while {([detailed_route_num_drvs] > 0 || [check_antennas]) && $calls < 4} {
        repair_antennas
        detailed_route {*}$route_args
        incr calls
    }
    if {[detailed_route_num_drvs] > 0} {
        error "eco: [detailed_route_num_drvs] routing violations left after $calls calls"
    }
}

filler_placement $::env(FILL_CELLS)
check_placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
