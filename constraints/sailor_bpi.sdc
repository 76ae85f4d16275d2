# SAILOR-BPI constraints for the modes func and shift, and for the layout flow

source /opt/signoff/sdc.tcl

# Mode. Sign-off sets SIGNOFF_MODE. Synthesis and layout read this file
# without it and get the functional clocks with scan_en and scan_mode left
# free, so that repair also sees the shift paths and the reset bypass.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "sailor_bpi.sdc: unknown mode $mode (func, shift or layout)"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set ingress_period 40.0
} else {
    set core_period 7.692
    set ingress_period 9.765
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ing_clk -period $ingress_period [get_ports ing_clk]
set_clock_uncertainty -setup 0.29 [get_clocks ing_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ing_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
    # Functional mode: scan_en and scan_mode are tied low by the chip, so the
    # chains capture and the clock gates and reset synchronizers work.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: the tester holds scan_en and scan_mode high, which opens the
    # clock gates and routes each reset pin straight to the flops.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports ing_ready]
set_load 0.010 [get_ports {egr_valid egr_data* egr_first egr_last egr_bytes* egr_kind* egr_channel* egr_flow*}]
set_load 0.010 [get_ports scan_out*]

if {$mode eq "layout"} {
    # The layout flow keeps data edges under 0.6 ns. Long wires behind weak
    # drivers had edges of 1 to 2 ns, and those paths lost 0.5 ns under the
    # sign-off extraction, which adds 12% of capacitance at the slow corner.
    set_max_transition 0.6 [current_design]
}

# Port groups
set ingress_inputs [get_ports {ing_valid ing_data* ing_first ing_last ing_bytes* ing_channel* ing_flow* ing_cfg}]
set ingress_outputs [get_ports ing_ready]
set egress_inputs [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_data* egr_first egr_last egr_bytes* egr_kind* egr_channel* egr_flow*}]

set core_scan_in {}
set core_scan_out {}
set ingress_scan_in {}
set ingress_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 13} {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend ingress_scan_in [get_ports "scan_in\[$chain\]"]
        lappend ingress_scan_out [get_ports "scan_out\[$chain\]"]
    }
}

# Budgets count from the mean clock arrival at the port registers
set core_arrival [at_mean_arrival clk]
set ingress_arrival [at_mean_arrival ing_clk]

if {$mode eq "shift"} {
    set ingress_budget 10.0
    set egress_budget 10.0
} else {
    set ingress_budget 4.4
    set egress_budget 3.1
}

# Ingress interface, ing_clk
set_input_delay {*}$ingress_arrival -max $ingress_budget $ingress_inputs
set_input_delay {*}$ingress_arrival -min 0.0 $ingress_inputs
set_output_delay {*}$ingress_arrival -max $ingress_budget $ingress_outputs
set_output_delay {*}$ingress_arrival -min 0.0 $ingress_outputs

# Egress interface, clk
set_input_delay {*}$core_arrival -max $egress_budget $egress_inputs
set_input_delay {*}$core_arrival -min 0.0 $egress_inputs
set_output_delay {*}$core_arrival -max $egress_budget $egress_outputs
set_output_delay {*}$core_arrival -min 0.0 $egress_outputs

# Scan interface: chains 0 to 12 on clk, 13 to 15 on ing_clk
if {$mode eq "layout"} {
    # Only the early edge at the functional clocks, so that hold is repaired on
    # the first and last flop of each chain while setup, which is easy at
    # 25 MHz, stays out of the way.
    set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
    set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
    set_input_delay {*}$ingress_arrival -min 0.0 $ingress_scan_in
    set_output_delay {*}$ingress_arrival -min 0.0 $ingress_scan_out
} else {
    set_input_delay {*}$core_arrival -max 10.0 $core_scan_in
    set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
    set_output_delay {*}$core_arrival -max 10.0 $core_scan_out
    set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
    set_input_delay {*}$ingress_arrival -max 10.0 $ingress_scan_in
    set_input_delay {*}$ingress_arrival -min 0.0 $ingress_scan_in
    set_output_delay {*}$ingress_arrival -max 10.0 $ingress_scan_out
    set_output_delay {*}$ingress_arrival -min 0.0 $ingress_scan_out
}
if {$mode eq "func" && [llength [get_pins -quiet */SCD]] > 0} {
    # The chains only shift with scan_en high, and the shift mode times these
    # ports at 25 MHz, so their values are never used in functional mode.
    # Before the layout flow swaps in scan flops no path reaches them.
    set_false_path -from [concat $core_scan_in $ingress_scan_in]
    # Same reason for the scan outputs, which only carry data while shifting.
    set_false_path -to [concat $core_scan_out $ingress_scan_out]
}

# Resets. In shift mode the tester drives them as ordinary inputs through the
# bypass. Otherwise they are asynchronous and only their release is
# synchronized, so they get a bound instead of a budget.
set reset_bound 7.692
if {$mode eq "shift"} {
    set_input_delay {*}$core_arrival -max 10.0 [get_ports rst_n]
    set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
    set_input_delay {*}$ingress_arrival -max 10.0 [get_ports ing_rst_n]
    set_input_delay {*}$ingress_arrival -min 0.0 [get_ports ing_rst_n]
} else {
    if {$mode eq "layout"} {
        # The removal check through the scan bypass, which the shift mode times
        # from an edge at the pin, is kept here so that hold repair sees it.
        # Only the early edge is given: a late one would count the bound
        # below from the mean clock arrival, 2.6 ns later than the functional
        # mode does, and repair would buffer the reset trees for nothing.
        set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
        set_input_delay {*}$ingress_arrival -min 0.0 [get_ports ing_rst_n]
    }

    # Asynchronous reset assertion, bounded so that every register sees it
    # within one core cycle.
    set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n ing_rst_n}]
    if {$mode eq "func"} {
        # Release goes through a two-flop reset synchronizer, so the raw pin has
        # no removal check.
        set_false_path -hold -from [get_ports {rst_n ing_rst_n}]
    }
}

# Clock-domain crossings of the ingress FIFO. Each is bounded by one core
# cycle, the shorter period, and has no hold check.
set crossing_bound 7.692
set core_side_syncs [get_pins {u_ing_fifo.u_write_*_sync.stage1*/D}]
set ingress_side_syncs [get_pins {u_ing_fifo.u_read_*_sync.stage1*/D}]
set fifo_storage [get_cells {u_ing_fifo.storage*}]

# Write pointer (Gray), reset request and answer into the core clock. Each
# changes one bit at a time into a two-flop synchronizer, so only skew matters.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ing_clk] -to $core_side_syncs
# No hold check across unrelated clocks into the synchronizers.
set_false_path -hold -from [get_clocks ing_clk] -to $core_side_syncs

# Read pointer (Gray), reset request and answer into the ingress clock, as above.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $ingress_side_syncs
# No hold check across unrelated clocks into the synchronizers.
set_false_path -hold -from [get_clocks clk] -to $ingress_side_syncs

# FIFO words written on ing_clk and read by the core. A word is read only
# after the synchronized write pointer shows it, two core edges after it was
# written, so it is stable when read and one core cycle bounds the path.
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_storage -to [get_clocks clk]
# The word holds while it is read, so there is no hold check.
set_false_path -hold -from $fifo_storage -to [get_clocks clk]

# Two-cycle reads of the 512x64 macros in the key table and the quarantine
set slow_clocks [get_pins {u_key_table.u_ram*.u_macro/A_CLK u_quarantine.u_ram*.u_macro/A_CLK}]
set slow_reads [get_pins {u_key_table.u_ram*.u_macro/A_DOUT* u_quarantine.u_ram*.u_macro/A_DOUT*}]

# The macro is enabled at the first edge only and its address holds for both,
# so its output holds until the capture flops load it at the second edge. The
# assertion read_holds in sram_512x64 checks this in every testbench run.
set_multicycle_path 2 -setup -from $slow_clocks -through $slow_reads
# Hold stays at the launch edge, as for any two-cycle path.
set_multicycle_path 1 -hold -from $slow_clocks -through $slow_reads
