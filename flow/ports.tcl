# Port buffers: every signal port meets a buffer of its own, clocks aside
#
# The repairs may fold a port's buffer into the logic behind it, which leaves
# the port on a gate that the block's integrator cannot size against. Ports
# whose net has anything but one buffer get a new one, and every port buffer
# is then kept from the repairs that follow.

proc port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }
    set inserted 0
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_ports [$bterm getName]]} {
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] ne "CORE_ANTENNACELL"} {
                lappend cells [$iterm getInst]
            }
        }
        if {[llength $cells] == 0} {
            continue
        }
        set single [expr {[llength $cells] == 1
            && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]}]
        # Bus brackets inside a name would read as an index in the netlist
        # and the parasitics, so the new names take underscores
        set name port_[string map {[ _ ] _} [$bterm getName]]
        if {$single} {
            set buffer [lindex $cells 0]
        } elseif {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                -buffer_name $name -net_name $name]
            incr inserted
        } else {
            # An output port whose net fans out inside is split so that one
            # buffer drives the port alone
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] \
                -buffer_name $name -net_name $name]
            incr inserted
        }
        set_dont_touch [get_cells [$buffer getName]]
        incr kept
    }
    utl::info FLW 910 "ports: $inserted buffers inserted, $kept port buffers kept"
}
