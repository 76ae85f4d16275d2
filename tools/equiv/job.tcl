# Job file of the equivalence checker from a template and design.json
#
#   tclsh tools/equiv/job.tcl TEMPLATE design.json JOB NAME=VALUE..
#
# @NAME@ in the template takes VALUE. Clocks and resets come from the design
# description: @CLOCKS@ is the list of clock ports and @RESETS@ the map of
# reset ports to their asserted level.

package require json

set arguments [lassign $argv template source job]

set handle [open $source]
set design [json::json2dict [read $handle]]
close $handle

# Lists and maps in the job's own notation
proc quoted_list {words} {
    set items {}
    foreach word $words {
        lappend items '$word'
    }
    return "\[[join $items {, }]\]"
}

proc level_map {pairs} {
    set items {}
    foreach {port level} $pairs {
        lappend items "$port: $level"
    }
    return "{[join $items {, }]}"
}

# Clocks and resets
set clocks {}
foreach clock [dict get $design clocks] {
    lappend clocks [dict get $clock port]
}

set resets {}
set reset_list [list [dict get $design reset]]
if {[dict exists $design more_resets]} {
    lappend reset_list {*}[dict get $design more_resets]
}
foreach reset $reset_list {
    set level [expr {[dict get $reset active] eq "low" ? 0 : 1}]
    lappend resets [dict get $reset port] $level
}

set values [dict create CLOCKS [quoted_list $clocks] RESETS [level_map $resets]]

# Values from the command line. Lists of files and NAME=LEVEL pairs are
# written in the job's notation.
foreach argument $arguments {
    if {![regexp {^([A-Z_]+)=(.*)$} $argument -> name value]} {
        error "job: $argument is not NAME=VALUE"
    }
    switch -- $name {
        LIBERTY - HINTS {
            set value [quoted_list $value]
        }
        CONSTANTS {
            set value [level_map [string map {= " "} $value]]
        }
    }
    dict set values $name $value
}

set handle [open $template]
set text [read $handle]
close $handle

set mapping {}
dict for {name value} $values {
    lappend mapping @$name@ $value
}
set text [string map $mapping $text]

if {[regexp {@[A-Z_]+@} $text missing]} {
    error "job: $template leaves $missing without a value"
}

set handle [open $job w]
puts -nonewline $handle $text
close $handle
