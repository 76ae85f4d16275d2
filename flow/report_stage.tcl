# Timing, area and utilization of a stage's database
#
# Run in the flow's environment with STAGE set to a result's stem, such as
# 3_place; the reports go to REPORTS_DIR as STAGE_*.txt.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc

# Parasitics: extracted once routed, else from the global routes or the
# placement
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization as the plan defines it: placed standard cells without fill,
# over the core less the keep-out and the macros with their halos
set halo 10.0
set keepout $::env(KEEPOUT_SIZE)
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_x [expr {min($keepout, double([$core xMax] - [$die xMin]) / $dbu) - double([$core xMin] - [$die xMin]) / $dbu}]
set keepout_y [expr {min($keepout, double([$core yMax] - [$die yMin]) / $dbu) - double([$core yMin] - [$die yMin]) / $dbu}]
set keepout_area [expr {max(0.0, $keepout_x) * max(0.0, $keepout_y)}]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
        incr macro_count
    } elseif {[$master getType] eq "CORE" && ![string match sg13g2_fill_* [$master getName]] \
            && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $width * $height}]
        incr cell_count
    }
}
set free_area [expr {$core_area - $keepout_area - $macro_area}]

set handle [open $reports/${stage}_area.txt w]
puts $handle "core_um2 [format %.0f $core_area]"
puts $handle "keepout_um2 [format %.0f $keepout_area]"
puts $handle "macros [format %d $macro_count]"
puts $handle "macros_with_halos_um2 [format %.0f $macro_area]"
puts $handle "cells [format %d $cell_count]"
puts $handle "cell_area_um2 [format %.0f $cell_area]"
puts $handle "utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
close $handle

# Slack at each corner
set handle [open $reports/${stage}_slack.txt w]
foreach corner $::env(CORNERS) {
    puts $handle "$corner setup_wns_ns [format %.3f [worst_slack -max -corner $corner]]"
    puts $handle "$corner setup_tns_ns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $handle "$corner hold_wns_ns [format %.3f [worst_slack -min -corner $corner]]"
    puts $handle "$corner hold_tns_ns [format %.3f [total_negative_slack -min -corner $corner]]"
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach delay {max min} corner {slow fast} check {setup hold} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
            -to [all_registers -clock $name -data_pins]]
        set worst {}
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            puts $handle "$corner $name ${check}_wns_ns [format %.3f $worst]"
        }
    }
}

# In the flow's own mode the reset pins reach the flops through the scan
# bypass, against a bound that counts from the mean clock arrival, so the
# tree's latency comes off it; no sign-off mode times that path. Paths that
# start at a register are counted apart.
set worst {}
foreach path [find_timing_paths -path_delay max -scenes slow -from [all_registers -clock_pins] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
puts $handle "slow from_registers_setup_wns_ns [format %.3f $worst]"
close $handle

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_paths.txt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
        -digits 3 > $reports/${stage}_hold_paths_$corner.txt
}

# Congestion of a trial global route, which is not kept
if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION)} {
    source $::env(FLOW_DIR)/routing.tcl
    global_route -allow_congestion -verbose -skip_large_fanout_nets 500 -congestion_report_file $reports/${stage}_congestion.rpt
}
