# ------------------------------------------------------------------------------
# pins.tcl : ports by edge, beside the logic they serve
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set columns [plan_columns [expr {double([$core xMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}]]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set taken {}
foreach {edge span patterns} $::plan_pins {
    set names {}
    foreach pattern $patterns {
        foreach name [lsearch -all -inline -glob $ports $pattern] {
            if {$name ni $taken} { lappend names $name }
        }
    }
    if {![llength $names]} {
        utl::error FLW 930 "no port matches $patterns"
    }
    lappend taken {*}$names

    if {[dict exists $columns $span]} {
        lassign [dict get $columns $span] from to
    } else {
        lassign [split $span -] low high
        set from [expr {$die_y0 + $low * ($die_y1 - $die_y0)}]
        set to   [expr {$die_y0 + $high * ($die_y1 - $die_y0)}]
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}
if {[llength $taken] != [llength $ports]} {
    set missing [lmap name $ports {if {$name in $taken} continue; set name}]
    utl::error FLW 931 "ports without an edge: $missing"
}

place_pins -hor_layers [lindex $::plan_pin_layers 0] -ver_layers [lindex $::plan_pin_layers 1]
