# A synthesized netlist with the scan flops and chains of a routed layout
#
# The netlist change of an ECO (5_14_mend) must leave the scan chains as the
# routed layout has them, so the new netlist gets the same scan swap as the
# floorplan and its chains stitched in the layout's own order, read from the
# listing that scan_stitch.tcl wrote. A flop that the listing names and the
# netlist lacks, or the reverse, stops the stage.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(SCAN_NETLIST_VERILOG)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC_FILE)

set block [ord::get_db_block]
source $::env(FLOW_DIR)/scan_replace.tcl

# Chains of the routed layout
set handle [open $::env(SCAN_NETLIST_CHAINS)]
set chains {}
foreach line [split [read $handle] \n] {
    if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> port root count]} {
        lappend chains [list $port $count]
        set members($port) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend members($port) $name
    } elseif {[string trim $line] ne ""} {
        utl::error FLW 941 "scan netlist: unread line in the chain listing: $line"
    }
}
close $handle

# Stitch as scan_stitch.tcl does
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 942 "scan netlist: the design has no port $name"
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

set stitched {}
foreach chain $chains {
    lassign $chain port count
    if {[llength $members($port)] != $count} {
        utl::error FLW 943 "scan netlist: chain $port lists [llength $members($port)] flops, not $count"
    }
    set previous [port_net "scan_in\[$port\]"]
    foreach name $members($port) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 944 "scan netlist: the new netlist has no flop $name of chain $port"
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        dict set stitched $name 1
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
}

# Every scan flop of the new netlist is in a chain
set open 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
        incr open
        if {$open <= 5} {
            utl::warn FLW 945 "scan netlist: [$inst getName] is in no chain of the routed layout"
        }
    }
}
if {$open > 0} {
    utl::error FLW 946 "scan netlist: $open flops of the new netlist are in no chain of the routed layout"
}
utl::info FLW 947 "scan netlist: [llength $chains] chains, [dict size $stitched] flops stitched in the layout's order"
write_db $::env(SCAN_NETLIST_OUTPUT)
