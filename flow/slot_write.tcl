# Regions of the DES revision's slot write bus, from the parser to the
# quarantine (sourced by flow/floorplan.tcl with SLOT_WRITE_REGIONS)
#
# Placed freely, the parser's write register follows its readers to the
# south-east, and the parser's write data logic, 35 gates deep, then drives a
# wire across the die (d19, d24). Held beside the parser alone, it sends the
# bus into the south channel from the west, which lacks the tracks (d25), and
# with the quarantine's input register inside the channel's east exit the
# bus still ran through the channel (d26). So the parser's register stands in
# the band west of the lanes, the quarantine's input register above the east
# exit at the foot of the band, and the bus runs along the band's south edge
# between the two, as on d24.

set input_height 200.0

proc flops_matching {pattern} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc unit_region {name box cells} {
    set region [odb::dbRegion_create $::block region_$name]
    odb::dbBox_create $region {*}[lmap value $box { um $value }]
    set group [odb::dbGroup_create $region group_$name]
    foreach inst $cells {
        $group addInst $inst
    }
    utl::info FLW 908 "floorplan: region $name, [llength $cells] cells in [join [lmap value $box { format %.0f $value }] { }] um"
}

set lanes_west [expr {$::core_urx - $lane_east_gap - $lanes_width}]
unit_region parser_write [list $::core_llx $band_bottom [expr {$lanes_west - $halo}] $band_top] \
    [flops_matching {u_parser.q_write*}]
unit_region quarantine_input [list [expr {$south_east + $halo}] $band_bottom $::core_urx \
    [expr {$band_bottom + $input_height}]] [flops_matching {u_quarantine.input_*}]
