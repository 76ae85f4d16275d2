# SRAM rows, channels, keep-out and unit regions, once the die and rows exist

set ::block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::dbu [$::block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$::block getDieArea]
set core [$::block getCoreArea]
set ::core_llx [microns [$core xMin]]
set ::core_lly [microns [$core yMin]]
set ::core_urx [microns [$core xMax]]
set ::core_ury [microns [$core yMax]]

set site [[lindex [$::block getRows] 0] getSite]
set ::site_width [microns [$site getWidth]]
set ::row_height [microns [$site getHeight]]

# Sizes
#
# A channel carries the wires between its SRAMs' pins and the units outside
# on Metal3 and Metal5. The router counts 2.38 tracks per um on each, less
# its derating of 0.5 and 0.15, which leaves 3.06 tracks per um (22 in a
# gcell of 7.2 um). Metal5 over the rows adds nothing to a channel: a wire
# can only reach a track above an SRAM through Metal4, which the SRAMs block,
# so that layer serves only wires that cross a whole row at its own height.
#
# Each SRAM sends 64 data inputs and 64 outputs through a mouth of its
# channel, and a bank adds 23 address and control wires. At 90% fill a mouth
# takes 3.06 x 0.9 = 2.75 wires per um. With exits at both ends, each mouth
# of a context channel carries at least the wires of the two SRAMs in the
# middle slot, 2 x 128 + 23 = 279, or 101 um. The west mouths also carry
# part of the parser's write data for the east slots, and bank 1's egress's
# write-back; trial routes of the complete netlist overflowed the mouths at
# 100 and 160 um and cleared them at 140 um for bank 0 (385 wires) and 180 um
# for bank 1 (495). The south pair sends its four SRAMs' 4 x 128 + 36 = 548
# wires west, and its channel is also the shortest way between egress in the
# south-east and the scheduler and parser in the west, 150 wires more:
# 698 / 2.75 = 254 um, hence 280 um.
set halo 10.0
set ::macro_gap 10.0
set channel_bank0 140.0
set channel_bank1 180.0
set channel_south 280.0
set back_to_back [expr {2 * $halo}]
set keepout_size $::env(KEEPOUT_SIZE)

# Vertical room beside the rows. The context rows stop 160 um short of the
# east edge, so that both channels also open east, toward egress. The south
# rows stop 250 um short of it, for the scan pins and their channel's east
# exit; what the rows leave in the west holds the scheduler, the key table
# and the quarantine logic.
set ::east_strip 160.0
set south_east_gap 250.0

# Registers and gates at the SRAM pins stand in strips of 15 um (four rows)
# along each pin edge. Mouths keep a soft blockage 60 um wide beside the row
# ends, and the context store's response multiplexer a strip of 250 um.
set strip 15.0
set mouth 60.0
set mux_width 250.0

# Snap a macro's corner down to the site grid in x and to the rows in y, so
# that its Metal2 pins sit on tracks and the cut rows stay whole.
proc snap_x {x} {
    set step $::site_width
    return [expr {$::core_llx + floor(($x - $::core_llx) / $step + 1e-6) * $step}]
}

proc snap_y {y} {
    set step $::row_height
    return [expr {$::core_lly + floor(($y - $::core_lly) / $step + 1e-6) * $step}]
}

# Macros by master and instance name
proc find_macros {master_pattern name_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        if {[string match $master_pattern [$master getName]] && [regexp $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Bounding box of a row of macros, in microns
proc row_box {insts} {
    set boxes [lmap inst $insts { $inst getBBox }]
    return [list [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
        [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
        [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
        [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]]
}

# Slots count from the west; slot 2 ends at the east strip
proc place_row {insts y orient slots} {
    foreach inst $insts slot $slots {
        set width [microns [[$inst getMaster] getWidth]]
        set x [expr {$::core_urx - $::east_strip - (3 - $slot) * ($width + $::macro_gap) + $::macro_gap}]
        place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] -orientation $orient
        $inst setPlacementStatus FIRM
    }
}

set context_bank0 [find_macros RM_IHPSG13_1P_256x64* {^u_ctx_store\.u_bank0_ram[0-9]+\.u_macro$}]
set context_bank1 [find_macros RM_IHPSG13_1P_256x64* {^u_ctx_store\.u_bank1_ram[0-9]+\.u_macro$}]
set key_rams [find_macros RM_IHPSG13_1P_512x64* {^u_key_table\.u_ram[0-9]+\.u_macro$}]
set quarantine_rams [find_macros RM_IHPSG13_1P_512x64* {^u_quarantine\.u_ram[0-9]+\.u_macro$}]

set block_count 0
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr block_count
    }
}
set found [list [llength $context_bank0] [llength $context_bank1] [llength $key_rams] [llength $quarantine_rams]]
if {$found ne {5 5 2 2} || $block_count != 14} {
    utl::error FLW 901 "floorplan: SRAMs by bank, key table and quarantine are $found of $block_count, not 5 5 2 2"
}

# Context store along the north edge: rows of 3, 2, 3 and 2, each bank a pair
# facing its own channel. The upper row of a pair keeps R0, pins down; the
# lower row is mirrored (MX), pins up. Rows of two fill the two east slots, so
# each channel opens at its west end as well. Macro 0 of each bank, which
# holds the CRC that egress writes back, takes the east slot.
set height [microns [[[lindex $context_bank0 0] getMaster] getHeight]]
set row_a [expr {$::core_ury - $height}]
set row_b [expr {$row_a - $channel_bank0 - $height}]
set row_c [expr {$row_b - $back_to_back - $height}]
set row_d [expr {$row_c - $channel_bank1 - $height}]
place_row [lrange $context_bank0 0 2] $row_a R0 {2 1 0}
place_row [lrange $context_bank0 3 4] $row_b MX {1 2}
place_row [lrange $context_bank1 0 2] $row_c R0 {2 1 0}
place_row [lrange $context_bank1 3 4] $row_d MX {1 2}
lassign [row_box [lrange $context_bank0 0 2]] north_west - north_east -
set north_bottom [lindex [row_box [lrange $context_bank1 3 4]] 1]

# Key table and quarantine along the south edge, east of the keep-out, as a
# facing pair around their channel. The quarantine row is mirrored, pins up;
# the key table row above it faces down.
set keepout_urx [expr {[microns [$die xMin]] + $keepout_size}]
set keepout_ury [expr {[microns [$die yMin]] + $keepout_size}]
set height [microns [[[lindex $key_rams 0] getMaster] getHeight]]
set width [microns [[[lindex $key_rams 0] getMaster] getWidth]]
set x [expr {$::core_urx - $south_east_gap - [llength $key_rams] * ($width + $::macro_gap) + $::macro_gap}]
foreach inst $quarantine_rams key $key_rams {
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $::core_lly]] -orientation MX
    $inst setPlacementStatus FIRM
    set y [expr {$::core_lly + $height + $channel_south}]
    place_macro -macro_name [$key getName] -location [list [snap_x $x] [snap_y $y]] -orientation R0
    $key setPlacementStatus FIRM
    set x [expr {$x + $width + $::macro_gap}]
}
lassign [row_box $quarantine_rams] south_west
lassign [row_box $key_rams] - - south_east south_top

# Rows stop a halo short of every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep-out for the process and temperature monitor in the southwest corner:
# no rows, no cells and no metal on any layer, so the grid stays out too.
set keepout [list [$die xMin] [$die yMin] [um $keepout_urx] [um $keepout_ury]]
foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout 3] || [$box xMin] >= [lindex $keepout 2]} {
        continue
    }
    set start [expr {[$core xMin] + int(ceil(double([lindex $keepout 2] - [$core xMin]) / [$site getWidth])) * [$site getWidth]}]
    set sites [expr {([$box xMax] - $start) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $::block $name $site $start $y $orient HORIZONTAL $sites [$site getWidth]
    }
}
odb::dbBlockage_create $::block {*}$keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $::block $layer {*}$keepout
    }
}

# Channel mouths and the east strip. The placer keeps its cells out of soft
# blockages, which repair buffers may still use.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block [um $x0] [um $y0] [um $x1] [um $y1]]
    $blockage setSoft
}

lassign [row_box [lrange $context_bank0 3 4]] row_b_west - - row_b_top
lassign [row_box [lrange $context_bank1 0 2]] - - - row_c_top
lassign [row_box [lrange $context_bank1 3 4]] row_d_west row_d_bottom - row_d_top
soft_blockage [expr {$north_west - $halo}] [expr {$row_c_top + $halo}] [expr {$row_b_west - $halo}] $row_b_top
soft_blockage [expr {$north_west - $halo + $mux_width}] [expr {$row_d_bottom - $halo}] \
    [expr {$row_d_west - $halo}] $row_d_top
soft_blockage [expr {$south_west - $halo - $mouth}] $::core_lly [expr {$south_west - $halo}] [expr {$south_top + $halo}]
soft_blockage [expr {$north_east + $halo}] [expr {$row_d_bottom - $halo}] $::core_urx $::core_ury

# The 10 um between two SRAMs of a row would draw wires across the row into
# a gap of 20 tracks, so the vertical layers are closed there.
foreach row [list [lrange $context_bank0 0 2] [lrange $context_bank0 3 4] [lrange $context_bank1 0 2] \
        [lrange $context_bank1 3 4] $key_rams $quarantine_rams] {
    set boxes [lsort -real -index 0 [lmap inst $row { row_box [list $inst] }]]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lassign $left - y0 x0 y1
        set x1 [lindex $right 0]
        foreach layer {Metal2 Metal4} {
            odb::dbObstruction_create $::block [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
        }
    }
}

# Separate input logic for the two banks. A gate that feeds the pins of both
# banks is placed between them, where its wires must run round a row of
# SRAMs, so bank 1 gets its own copy of every gate in the shared fan-in, back
# to the registers.
proc driver_cell {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                return NULL
            }
            return $inst
        }
    }
    return NULL
}

proc input_cone {macros depth} {
    set cone {}
    set front {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal]} {
                set driver [driver_cell [$iterm getNet]]
                if {$driver ne "NULL"} {
                    dict set front [$driver getName] $driver
                }
            }
        }
    }
    for {set level 0} {$level < $depth && [dict size $front] > 0} {incr level} {
        set next {}
        dict for {name inst} $front {
            if {[dict exists $cone $name]} {
                continue
            }
            dict set cone $name $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set driver [driver_cell [$iterm getNet]]
                    if {$driver ne "NULL" && ![dict exists $cone [$driver getName]]} {
                        dict set next [$driver getName] $driver
                    }
                }
            }
        }
        set front $next
    }
    return $cone
}

proc split_bank_cones {bank0 bank1 depth} {
    set cone0 [input_cone $bank0 $depth]
    set cone1 [input_cone $bank1 $depth]
    set shared {}
    dict for {name inst} $cone1 {
        if {[dict exists $cone0 $name]} {
            dict set shared $name $inst
        }
    }
    set members {}
    foreach macro $bank1 {
        dict set members [$macro getName] 1
    }
    dict for {name inst} $cone1 {
        if {![dict exists $shared $name]} {
            dict set members $name 1
        }
    }

    # Copies first, then their inputs, so that a copy reads the copy of a
    # shared driver
    set copies {}
    set twins {}
    dict for {name inst} $shared {
        set twin [odb::dbInst_create $::block [$inst getMaster] "${name}_bank1"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set copy [odb::dbNet_create $::block "[[$iterm getNet] getName]_bank1"]
                [$twin findITerm [[$iterm getMTerm] getName]] connect $copy
                dict set copies [[$iterm getNet] getName] $copy
            }
        }
        dict set members "${name}_bank1" 1
        dict set twins $name $twin
    }
    dict for {name inst} $shared {
        set twin [dict get $twins $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                set pin [$twin findITerm [[$iterm getMTerm] getName]]
                if {[dict exists $copies [$net getName]]} {
                    $pin connect [dict get $copies [$net getName]]
                } else {
                    $pin connect $net
                }
            }
        }
    }

    # Loads on bank 1's side move to the copies' nets
    set moved 0
    dict for {name copy} $copies {
        set net [$::block findNet $name]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $members [$inst getName]]
                    && ![string match *_bank1 [$inst getName]]} {
                $iterm disconnect
                $iterm connect $copy
                incr moved
            }
        }
    }
    utl::info FLW 906 "floorplan: [dict size $shared] gates that feed both banks copied for bank 1, $moved pins moved"
}

split_bank_cones $context_bank0 $context_bank1 8

# Scan flops first, so that the fences and lane regions are sized with them
source $::env(FLOW_DIR)/scan_replace.tcl

# Pin strips. The cells at an SRAM's pins (its capture flops and the gates
# that drive its inputs) are fenced into a strip along the pin edge, and a
# soft blockage over the rest of the channel keeps other logic out while
# leaving room for the hold buffers of the SRAM inputs.
proc pin_cells {macros} {
    set cells {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"
                    || [$net getITermCount] > 8} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![[$inst getMaster] isBlock]} {
                    dict set cells [$inst getName] $inst
                }
            }
        }
    }
    return [dict values $cells]
}

proc fence {name boxes cells} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    }
    set group [odb::dbGroup_create $region "group_$name"]
    foreach inst $cells {
        $group addInst $inst
    }
    utl::info FLW 907 "floorplan: fence $name, [llength $cells] cells in [llength $boxes] boxes"
}

proc edge_box {inst side halo strip} {
    lassign [row_box [list $inst]] x0 y0 x1 y1
    if {$side eq "below"} {
        return [list [expr {$x0 - $halo}] [expr {$y0 - $halo - $strip}] [expr {$x1 + $halo}] [expr {$y0 - $halo}]]
    }
    return [list [expr {$x0 - $halo}] [expr {$y1 + $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo + $strip}]]
}

proc pair_fence {name upper lower halo strip} {
    set boxes {}
    foreach inst $upper {
        lappend boxes [edge_box $inst below $halo $strip]
    }
    foreach inst $lower {
        lappend boxes [edge_box $inst above $halo $strip]
    }
    fence $name $boxes [pin_cells [concat $upper $lower]]
    lassign [row_box $upper] west upper_bottom east
    lassign [row_box $lower] - - - lower_top
    soft_blockage [expr {$west - $halo}] [expr {$lower_top + $halo + $strip}] \
        [expr {$east + $halo}] [expr {$upper_bottom - $halo - $strip}]
}

pair_fence pins_bank0 [lrange $context_bank0 0 2] [lrange $context_bank0 3 4] $halo $strip
pair_fence pins_bank1 [lrange $context_bank1 0 2] [lrange $context_bank1 3 4] $halo $strip
pair_fence pins_south $key_rams $quarantine_rams $halo $strip

# The context store's response multiplexer joins the capture flops of both
# banks, so it is held in the mouth of bank 1's channel, where bank 0's wires
# arrive down the west strip. Placed freely, it lands between the banks.
set captures {}
foreach macro [concat $context_bank0 $context_bank1] {
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[[[$load getInst] getMaster] isSequential]} {
                    dict set captures [[$load getInst] getName] [$load getInst]
                }
            }
        }
    }
}
set multiplexer {}
foreach flop [dict values $captures] {
    foreach output [$flop getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && ![[$inst getMaster] isSequential] && [$inst getGroup] eq "NULL"} {
                dict set multiplexer [$inst getName] $inst
            }
        }
    }
}
set x0 [expr {$north_west - $halo}]
fence response [list [list $x0 [expr {$row_d_bottom - $halo}] [expr {$x0 + $mux_width}] $row_d_top]] \
    [dict values $multiplexer]

# Lanes as compact regions side by side in the middle band, ending 20 um
# short of the east edge (LANE_EAST_GAP). The parser and the scheduler keep the
# band west of them, and egress the pocket below their east end.
set lane_prefixes {}
foreach inst [$::block getInsts] {
    if {[regexp {^(g_lane\\?\[[0-9]+\\?\])\.} [$inst getName] -> prefix]} {
        dict lappend lane_prefixes $prefix $inst
    }
}
set lane_names [lsort -dictionary [dict keys $lane_prefixes]]

set band_bottom [expr {$south_top + $halo}]
set band_top [expr {$north_bottom - $halo}]
set band_height [expr {$band_top - $band_bottom}]

# Regions are sized for LANE_DENSITY once repair has added a tenth
set lane_density $::env(LANE_DENSITY)
set lane_growth 1.1
set widths {}
foreach name $lane_names {
    set area 0.0
    foreach inst [dict get $lane_prefixes $name] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lappend widths [expr {$area * $lane_growth / $lane_density / $band_height}]
}
set lanes_width [expr {[::tcl::mathop::+ {*}$widths] + ([llength $widths] - 1) * $halo}]
set lane_east_gap 20.0
if {[info exists ::env(LANE_EAST_GAP)]} {
    set lane_east_gap $::env(LANE_EAST_GAP)
}
set x [expr {$::core_urx - $lane_east_gap - $lanes_width}]
foreach name $lane_names width $widths {
    set region [odb::dbRegion_create $::block "region_$name"]
    odb::dbBox_create $region [um $x] [um $band_bottom] [um [expr {$x + $width}]] [um $band_top]
    set group [odb::dbGroup_create $region "group_$name"]
    foreach inst [dict get $lane_prefixes $name] {
        $group addInst $inst
    }
    utl::info FLW 902 "floorplan: $name in [format {%.0f x %.0f} $width $band_height] um at x [format %.0f $x]"
    set x [expr {$x + $width + $halo}]
}

# Figures that the pin script reads
set ::floorplan_band [list $band_bottom $band_top]
set ::floorplan_south_west $south_west
set ::floorplan_south_east $south_east
set ::floorplan_keepout $keepout_urx
