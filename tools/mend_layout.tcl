# The routed DES layout takes on the mended netlist (5_14_mend)
#
# The layout's netlist is replaced by the new one, which flow/scan_netlist.tcl
# gave the layout's scan flops and chains: cells and wires that still serve
# stay, new cells are placed beside their loads and repaired on extracted
# wires, and only the changed nets are routed again. The stage stops where
# the router leaves a violation.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MEND_INPUT)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(MEND_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Extraction with the kit's rules at sign-off's slow corner, as in 5_4_eco.
# The repair weighs a step's area against its gain in slack and, at its
# default price, took back every step on the mend's late paths (d44: -1.45 ns
# left). Area counts for little here, so a period's percent is priced at 20
# percent of area.
set_extraction_rules_file $::env(MEND_RULES)
set_opt_config -area_per_period 20
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
update_layout -sdc $::env(MEND_SDC) -extract_args {-lef_res} \
    $::env(MEND_NETLIST)
report_worst_slack -max
report_worst_slack -min
report_tns

# The netlist change places the copies of gates that it makes beside the
# gates they copy, which on d44 left one 320 um from its pins behind a
# one-unit drive. Each new cell goes to the median of its nets' other pins,
# a few times over so that chains of new cells settle.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

global_route -start_incremental
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend new_cells $inst
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [[$other getInst] getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [median $xs] [median $ys]
        }
    }
}
# The parser's column is full, so its cells may make room: every cell that
# legalization moves has its nets routed again
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement
set moved {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || [dict get $places [$inst getName]] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set rerouted {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
utl::info FLW 951 "mend: [llength $new_cells] new cells placed by their pins, [llength $moved] cells moved, [dict size $rerouted] nets routed again"
global_route -end_incremental

set stem [file rootname $::env(MEND_OUTPUT)]
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
detailed_route {*}$route_args
set calls 1
while {([detailed_route_num_drvs] > 0 || [check_antennas]) && $calls < 8} {
    repair_antennas
    detailed_route {*}$route_args
    incr calls
}
if {[detailed_route_num_drvs] > 0} {
    error "mend: [detailed_route_num_drvs] routing violations left after $calls calls"
}
set faults [check_wiring]
if {$faults > 0} {
    error "mend: $faults wiring faults after routing"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
extract_parasitics -lef_res
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/$::env(MEND_OUTPUT)
