# Pins by edge: ingress west, egress east, core clock, reset and test south
#
# Sourced after the floorplan (IO_CONSTRAINTS), which leaves the middle band,
# the ends of the south SRAM rows and the keep-out's east edge in
# ::floorplan_band, ::floorplan_south_west, ::floorplan_south_east and
# ::floorplan_keepout.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_llx [expr {double([$die xMin]) / $dbu}]
set ::die_lly [expr {double([$die yMin]) / $dbu}]
set ::die_urx [expr {double([$die xMax]) / $dbu}]
set ::die_ury [expr {double([$die yMax]) / $dbu}]
lassign $::floorplan_band band_bottom band_top

# Ports in bus order, so that each bus lies in index order along its edge
proc port_order {a b} {
    regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> name_a - index_a
    regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> name_b - index_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {$index_a - $index_b}]
}

set ::ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend ::ports [$bterm getName]
}

proc take {pattern} {
    set taken [lsort -command port_order [lsearch -all -inline -glob $::ports $pattern]]
    set ::ports [lsearch -all -inline -not -glob $::ports $pattern]
    return $taken
}

# Each edge lists its groups in order; a clock goes in the middle of its edge
# so that its tree starts near the centre of the logic it drives.
proc spread {names edge low high layer} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($high - $low) / $count}]
    set position [expr {$low + $step / 2}]
    foreach name $names {
        switch $edge {
            west { set location [list $::die_llx $position] }
            east { set location [list $::die_urx $position] }
            south { set location [list $position $::die_lly] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc centred {clock others} {
    set half [expr {[llength $others] / 2}]
    return [concat [lrange $others 0 [expr {$half - 1}]] $clock [lrange $others $half end]]
}

# West: the ingress stream over the middle band
set ingress_control [concat [take ing_rst_n] [take ing_valid] [take ing_ready] [take ing_first] \
    [take ing_last] [take ing_cfg] [take ing_bytes*] [take ing_channel*] [take ing_flow*]]
set ingress_data [take ing_data*]
set ingress_clock [take ing_clk]
set west [centred $ingress_clock [concat $ingress_control $ingress_data]]
spread $west west $band_bottom $band_top Metal3

# East: egress from the bottom of the southeast pocket to the top of the band
set egress [concat [take egr_valid] [take egr_ready] [take egr_first] [take egr_last] \
    [take egr_kind*] [take egr_bytes*] [take egr_channel*] [take egr_flow*] [take egr_data*]]
set pocket_bottom [expr {$::die_lly + 40.0}]
spread $egress east $pocket_bottom $band_top Metal3

# South: the core clock and reset in the middle of the pocket between the
# keep-out and the south rows, where the clock tree starts nearest to the
# middle of its registers, and scan east of the south rows
set pocket_middle [expr {($::floorplan_keepout + $::floorplan_south_west) / 2}]
spread [concat [take rst_n] [take clk]] south [expr {$pocket_middle - 20.0}] [expr {$pocket_middle + 20.0}] Metal2

set south_low [expr {$::floorplan_south_east + 40.0}]
set south_high [expr {$::die_urx - 40.0}]
spread [concat [take scan_en] [take scan_mode] [take scan_in*] [take scan_out*]] south $south_low $south_high Metal2

if {[llength $::ports] > 0} {
    utl::error FLW 903 "pins: no edge for [join $::ports {, }]"
}
