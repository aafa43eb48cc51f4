# ------------------------------------------------------------------------------
# apply_cone.tcl : changed register logic carried into the routed layout
# ------------------------------------------------------------------------------
# The cone file (scripts/eco_cone.py) holds the fan-in of each changed
# register's D pin in the netlist of the patched RTL. Its cells are added
# under new names, its boundary nets are found by the register, port or macro
# that drives them or, for logic that the frozen netlist already has, by its
# driving cell, and the registers' D pins move to the new logic. Logic of the
# frozen layout that then drives nothing is removed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source $::env(ECO_CONE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set prefix "eco_$::env(ECO)_"

# ------------------------------------------------------------------------------
# Names of the frozen layout
# ------------------------------------------------------------------------------

# Registers keep their RTL names; the suffix after '$' names their mapped
# type, which a changed RTL may change.
set by_name [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict set by_name [lindex [split $name "\$"] 0] $inst
}

proc frozen_inst {name} {
    if {![dict exists $::by_name $name]} {
        utl::error FLW 971 "ECO: no instance $name in the frozen layout"
    }
    return [dict get $::by_name $name]
}

# the output of a cell of the frozen netlist, whose function the repairs may
# not have changed
proc frozen_output {name pin function} {
    set inst [frozen_inst $name]
    set master [[$inst getMaster] getName]
    if {![regexp "^${function}(x\\d+|xp\\d+)f?_" $master]} {
        utl::error FLW 976 "ECO: $name is $master in the frozen layout, not $function"
    }
    return [[$inst findITerm $pin] getNet]
}

# the net behind an input port's buffer, since ports keep one load each
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 972 "ECO: no port $port" }
    set net [$bterm getNet]
    set loads [lmap it [$net getITerms] { if {[$it isInputSignal]} { set it } else continue }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach it [$buffer getITerms] {
                if {[$it isOutputSignal]} { return [$it getNet] }
            }
        }
    }
    return $net
}

# ------------------------------------------------------------------------------
# Incremental routing starts
# ------------------------------------------------------------------------------

remove_fillers
source $::env(ECO_GRT_TCL)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Boundary nets
# ------------------------------------------------------------------------------

# The repairs of the frozen layout buffered many of these nets. A new load
# takes the copy of the net, through buffers and pairs of inverters, whose
# driver lies nearest the changed registers, so that the net's root and its
# other loads keep their wires and timing.
proc driver_point {net} {
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
            set box [[$it getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    return ""
}

proc nearest_copy {net x y} {
    set best $net
    set best_distance 1e30
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach item $front {
            lassign $item current inverted
            set point [driver_point $current]
            if {!$inverted && $point ne ""} {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            }
            foreach it [$current getITerms] {
                if {![$it isInputSignal]} continue
                set cell [$it getInst]
                set master [[$cell getMaster] getName]
                if {![regexp {^(BUF|INV)} $master]} continue
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [list [$out getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
                    }
                }
            }
        }
        set front $next
    }
    return $best
}

set sx 0.0
set sy 0.0
foreach entry $eco_registers {
    set box [[frozen_inst [lindex $entry 0]] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre_x [expr {$sx / [llength $eco_registers]}]
set centre_y [expr {$sy / [llength $eco_registers]}]

set nets [dict create]
set touched {}
set copies {}
foreach entry $eco_boundary {
    lassign $entry net kind what pin
    switch $kind {
        pin      { set found [[[frozen_inst $what] findITerm $pin] getNet] }
        port     { set found [port_net $what] }
        cell     { set found [frozen_output $what $pin [lindex $entry 4]] }
        constant { utl::error FLW 973 "ECO: constant $what in the cone is not supported" }
    }
    if {$found eq "NULL"} { utl::error FLW 974 "ECO: $what/$pin drives no net" }
    set copy [nearest_copy $found $centre_x $centre_y]
    if {$copy ne $found} { lappend copies "[$found getName] at [$copy getName]" }
    dict set nets $net $copy
    lappend touched [$copy getName]
}
utl::info FLW 979 "ECO: [llength $copies] of [llength $eco_boundary] boundary nets taken at a nearer copy: [join $copies {, }]"

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

# Buffers of the cone are left out, since they only served the fanout that
# the cone's copy does not have.
set through [dict create]
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[string match BUF* $master]} {
        dict set through [dict get $pins Y] [dict get $pins A]
    }
}
proc resolved {net} {
    while {[dict exists $::through $net]} { set net [dict get $::through $net] }
    return $net
}

set added {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[string match BUF* $master]} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix$name"]
    foreach {pin net} $pins {
        set net [resolved $net]
        if {![dict exists $nets $net]} {
            dict set nets $net [odb::dbNet_create $block "$prefix$net"]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
    lappend added $inst
}

# ------------------------------------------------------------------------------
# Registers moved to the new logic
# ------------------------------------------------------------------------------

set dropped {}
foreach entry $eco_registers {
    lassign $entry register net
    set d [[frozen_inst $register] findITerm D]
    lappend dropped [[$d getNet] getName]
    lappend touched [[$d getNet] getName]
    $d disconnect
    $d connect [dict get $nets [resolved $net]]
}

# ------------------------------------------------------------------------------
# Logic that drives nothing is removed
# ------------------------------------------------------------------------------

set removed {}
while {[llength $dropped]} {
    set net [$block findNet [lindex $dropped 0]]
    set dropped [lrange $dropped 1 end]
    if {$net eq "NULL" || [$net getBTerms] ne ""} continue
    set driver ""
    set loads 0
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { set driver [$it getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|TAP)} [[$driver getMaster] getName]]} continue
    set busy 0
    foreach it [$driver getITerms] {
        if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [$it getNet] ne $net} { set busy 1 }
    }
    if {$busy} continue
    foreach it [$driver getITerms] {
        set input [$it getNet]
        if {[$it isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
            lappend dropped [$input getName]
            lappend touched [$input getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
utl::info FLW 975 "ECO: [llength $added] cells added, [llength $removed] cells removed: [join $removed { }]"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, three
# times over, so that chains of new cells settle between their ends. Every
# other cell is locked while they are legalized.
for {set round 0} {$round < 3} {incr round} {
    foreach inst $added {
        set sx 0.0
        set sy 0.0
        set count 0
        foreach it [$inst getITerms] {
            set net [$it getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || ($round == 0 && $cell in $added)} continue
                set box [$cell getBBox]
                set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
                set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count} {
            set master [$inst getMaster]
            $inst setLocation [expr {round($sx / $count - [$master getWidth] / 2.0)}] \
                [expr {round($sy / $count - [$master getHeight] / 2.0)}]
        }
        $inst setPlacementStatus PLACED
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# the nets that gained or lost a pin are routed again in full
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0

# ------------------------------------------------------------------------------
# Repair and fill
# ------------------------------------------------------------------------------

source $::env(ECO_REPAIR_TCL)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_DB)
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT_SDC)
