# Keep-out, SRAM rows, halos and lane regions, once the die and rows exist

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
set halo 10.0
set ::macro_gap 10.0
set north_channel 80.0
set south_channel 100.0
set south_corridor 100.0
set back_to_back [expr {2 * $halo}]
set keepout_size $::env(KEEPOUT_SIZE)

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

proc place_row {insts y orient slots} {
    foreach inst $insts slot $slots {
        set width [microns [[$inst getMaster] getWidth]]
        set x [expr {$::core_urx - (3 - $slot) * ($width + $::macro_gap) + $::macro_gap}]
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
# each channel opens at its west end.
set height [microns [[[lindex $context_bank0 0] getMaster] getHeight]]
set row_a [expr {$::core_ury - $height}]
set row_b [expr {$row_a - $north_channel - $height}]
set row_c [expr {$row_b - $back_to_back - $height}]
set row_d [expr {$row_c - $north_channel - $height}]
place_row [lrange $context_bank0 0 2] $row_a R0 {0 1 2}
place_row [lrange $context_bank0 3 4] $row_b MX {1 2}
place_row [lrange $context_bank1 0 2] $row_c R0 {0 1 2}
place_row [lrange $context_bank1 3 4] $row_d MX {1 2}
set north_bottom [microns [[[lindex $context_bank1 3] getBBox] yMin]]

# Key table and quarantine along the south edge, east of the keep-out and of
# a corridor through which their shared channel leaves to the west. The
# quarantine row is mirrored, pins up; the key table row above it faces down.
set keepout_urx [expr {[microns [$die xMin]] + $keepout_size}]
set keepout_ury [expr {[microns [$die yMin]] + $keepout_size}]
set height [microns [[[lindex $key_rams 0] getMaster] getHeight]]
set width [microns [[[lindex $key_rams 0] getMaster] getWidth]]
set x [expr {$keepout_urx + $south_corridor}]
foreach inst $quarantine_rams key $key_rams {
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $::core_lly]] -orientation MX
    $inst setPlacementStatus FIRM
    set y [expr {$::core_lly + $height + $south_channel}]
    place_macro -macro_name [$key getName] -location [list [snap_x $x] [snap_y $y]] -orientation R0
    $key setPlacementStatus FIRM
    set x [expr {$x + $width + $::macro_gap}]
}
set south_top [microns [[[lindex $key_rams 0] getBBox] yMax]]
set south_east [microns [[[lindex $key_rams end] getBBox] xMax]]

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

# Scan flops first, so that the lane regions are sized with them
source $::env(FLOW_DIR)/scan_replace.tcl

# Lanes as compact regions side by side in the middle band, west to east,
# between the ingress and scheduler logic in the west and egress in the east.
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
# Regions are sized for 65% density once repair has added a tenth
set lane_density 0.65
set lane_growth 1.1
set west_share $::env(LANE_WEST_SHARE)
set x [expr {$::core_llx + $west_share * ($::core_urx - $::core_llx)}]
foreach name $lane_names {
    set area 0.0
    foreach inst [dict get $lane_prefixes $name] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set width [expr {$area * $lane_growth / $lane_density / $band_height}]
    set region [odb::dbRegion_create $::block "region_$name"]
    odb::dbBox_create $region [um $x] [um $band_bottom] [um [expr {$x + $width}]] [um $band_top]
    set group [odb::dbGroup_create $region "group_$name"]
    foreach inst [dict get $lane_prefixes $name] {
        $group addInst $inst
    }
    utl::info FLW 902 "floorplan: $name in [format {%.0f x %.0f} $width $band_height] um at x [format %.0f $x]"
    set x [expr {$x + $width + $halo}]
}
if {$x > $::core_urx} {
    utl::error FLW 904 "floorplan: the lane regions end at x [format %.0f $x], past the core"
}

# Figures that the pin script reads
set ::floorplan_band [list $band_bottom $band_top]
set ::floorplan_south_east $south_east
