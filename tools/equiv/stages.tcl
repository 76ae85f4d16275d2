# The flow's synthesis script, with the inner stages written for the checker
#
#   gatesyn tools/equiv/stages.tcl tools/synth.tcl
#
# The stages only guide the equivalence checker's search and change no gate,
# so the netlist comes out byte for byte as the flow's own.

if {![info exists ::env(EQUIV_STAGES)]} {
    error "stages: EQUIV_STAGES is not set"
}

rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
}

source [lindex $argv 0]
