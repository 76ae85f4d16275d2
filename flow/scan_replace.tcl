# Scan flops in place of the plain ones, scan enable on every one
#
# Runs with the floorplan, before the grid: on this kit the scan swap fails
# once the grid is built. The scan data pins stay open until the
# chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    utl::error FLW 911 "scan: the design has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# A scan flop has two pins more than its plain twin, so the instance is
# made again under its own name with the same connections.
proc replace_flop {inst master enable} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twin $name]} {
        replace_flop $inst [$db findMaster [dict get $scan_twin $name]] $enable
        incr swapped
    } elseif {[regexp {^sg13g2_(dfbbp|dlh|dll)} $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}

if {[llength $plain] > 0} {
    utl::error FLW 912 "scan: no scan twin for [llength $plain] registers, such as [lindex $plain 0]"
}
utl::info FLW 913 "scan: $swapped flops swapped for scan flops"

# Exceptions that named the old flops' pins were dropped with them, so the
# constraints are read again onto the new instances.
read_sdc $::env(FLOW_SDC_FILE)
