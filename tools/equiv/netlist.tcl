# Netlist for the equivalence check, from a layout DEF or a gate netlist,
# less the ports that the reference leaves out (laypnr script)

foreach lef $::env(EQUIV_LEFS) {
    read_lef $lef
}

if {[info exists ::env(EQUIV_DEF)]} {
    read_def $::env(EQUIV_DEF)
} else {
    read_verilog $::env(EQUIV_VERILOG)
    link_design $::env(EQUIV_TOP)
}

# Ports off
set block [ord::get_db_block]
foreach pattern $::env(EQUIV_REMOVE_PORTS) {
    set removed 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {$removed == 0} {
        utl::error FLW 931 "equivalence: no port matches $pattern"
    }
    utl::info FLW 932 "equivalence: $removed ports $pattern removed"
}

write_verilog $::env(EQUIV_NETLIST)
