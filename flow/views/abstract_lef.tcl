# ------------------------------------------------------------------------------
# abstract_lef.tcl : LEF abstract of the routed block
# ------------------------------------------------------------------------------

read_db $::env(VIEWS_DB)
source $::env(TECH_RESERVE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set x0    [$die xMin]
set y0    [$die yMin]
set x1    [$die xMax]
set y1    [$die yMax]
set blocked_layers {M1 M2 M3 M4 M5 M6}
set supply_layers  {M8 M9}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc rect {box} {
    lassign $box xa ya xb yb
    return "RECT [um $xa] [um $ya] [um $xb] [um $yb] ;"
}

# free intervals of from..to once the given intervals are taken out
proc gaps {from to taken} {
    set found {}
    set at $from
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $at} { lappend found [list $at [expr {min($low, $to)}]] }
        set at [expr {max($at, $high)}]
        if {$at >= $to} break
    }
    if {$at < $to} { lappend found [list $at $to] }
    return $found
}

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

set lines {}
set pin_boxes {}
set signal_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} continue
    set direction [$bterm getIoType]
    if {$direction eq "FEEDTHRU"} { set direction INOUT }
    lappend lines "  PIN [$bterm getName]" "    DIRECTION $direction ;" "    USE $type ;" "    PORT"
    set boxes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict lappend pin_boxes $layer $shape
            lappend lines "      LAYER $layer ;" "        [rect $shape]"
            incr boxes
        }
    }
    if {!$boxes} {
        utl::error FLW 941 "port [$bterm getName] has no pin shape"
    }
    lappend lines "    END" "  END [$bterm getName]"
    incr signal_pins
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The top joins the supply on the block's M8 and M9 straps, so every strap
# on those layers is part of the pin.
foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 942 "no supply net $name"
    }
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} continue
            dict set shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} continue
                dict set shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $shapes $layer]} {
            utl::error FLW 943 "$name has no strap on $layer"
        }
    }
    lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $supply_layers {
        lappend lines "      LAYER $layer ;"
        foreach shape [lsort -integer -index 0 [dict keys [dict get $shapes $layer]]] {
            lappend lines "        [rect $shape]"
        }
    }
    lappend lines "    END" "  END $name"
}

# ------------------------------------------------------------------------------
# Obstructions on M1 to M6
# ------------------------------------------------------------------------------

# Each layer is blocked over the die, less a window around every pin that
# keeps the layer's spacing on all sides, so the top can reach the pins.
lappend lines "  OBS"
set obstruction_count 0
foreach layer $blocked_layers {
    set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
    set spacing [[$tech findLayer $layer] getSpacing]
    set depth [dict create left 0 right 0 bottom 0 top 0]
    set windows [dict create left {} right {} bottom {} top {}]
    foreach shape $pins {
        lassign $shape xa ya xb yb
        if {$xa == $x0} {
            set side left; set reach [expr {$xb - $x0}]; set span [list [expr {$ya - $spacing}] [expr {$yb + $spacing}]]
        } elseif {$xb == $x1} {
            set side right; set reach [expr {$x1 - $xa}]; set span [list [expr {$ya - $spacing}] [expr {$yb + $spacing}]]
        } elseif {$ya == $y0} {
            set side bottom; set reach [expr {$yb - $y0}]; set span [list [expr {$xa - $spacing}] [expr {$xb + $spacing}]]
        } elseif {$yb == $y1} {
            set side top; set reach [expr {$y1 - $ya}]; set span [list [expr {$xa - $spacing}] [expr {$xb + $spacing}]]
        } else {
            utl::error FLW 944 "pin shape on $layer at [rect $shape] is on no edge of the die"
        }
        dict set depth $side [expr {max([dict get $depth $side], $reach + $spacing)}]
        dict lappend windows $side $span
    }
    set left   [expr {$x0 + [dict get $depth left]}]
    set right  [expr {$x1 - [dict get $depth right]}]
    set bottom [expr {$y0 + [dict get $depth bottom]}]
    set top    [expr {$y1 - [dict get $depth top]}]

    set boxes [list [list $left $bottom $right $top]]
    foreach {side xa xb} [list left $x0 $left right $right $x1] {
        if {$xa == $xb} continue
        foreach span [gaps $y0 $y1 [dict get $windows $side]] {
            lappend boxes [list $xa [lindex $span 0] $xb [lindex $span 1]]
        }
    }
    foreach {side ya yb} [list bottom $y0 $bottom top $top $y1] {
        if {$ya == $yb} continue
        foreach span [gaps $left $right [dict get $windows $side]] {
            lappend boxes [list [lindex $span 0] $ya [lindex $span 1] $yb]
        }
    }
    lappend lines "    LAYER $layer ;"
    foreach shape $boxes {
        lappend lines "      [rect $shape]"
    }
    incr obstruction_count [llength $boxes]
}

# ------------------------------------------------------------------------------
# Obstructions on the reserved layer
# ------------------------------------------------------------------------------

# Strips cover the block's own tracks and leave every reserved track free
# with a top-level wire's half width and spacing on each side. The block's
# metal beside a band is of minimum width, wires and supply landings alike,
# so the strips are judged at that width; drawn three tracks wide they would
# ask the wide-metal spacing and close the bands to the top's router.
set layer   [$tech findLayer $::reserved_layer]
set keepout [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set tracks  [reserved_tracks]
if {[llength $tracks] < 2} {
    utl::error FLW 945 "no reserved $::reserved_layer tracks in the block"
}
set bands [lmap track $tracks {list [expr {$track - $keepout}] [expr {$track + $keepout}]}]
set strips [gaps $x0 $x1 $bands]
lappend lines "    LAYER $::reserved_layer DESIGNRULEWIDTH [um [$layer getWidth]] ;"
foreach span $strips {
    lappend lines "      [rect [list [lindex $span 0] $y0 [lindex $span 1] $y1]]"
}
incr obstruction_count [llength $strips]
lappend lines "  END"

# ------------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------------

set design [$block getName]
set channel [open $::env(VIEWS_OUT) w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN [um [expr {-$x0}]] [um [expr {-$y0}]] ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  SIZE [um [expr {$x1 - $x0}]] BY [um [expr {$y1 - $y0}]] ;"
puts $channel "  SYMMETRY X Y ;"
puts $channel [join $lines "\n"]
puts $channel "END $design\n\nEND LIBRARY"
close $channel

puts [format "views: %d signal pins, supply pins on %s, %d obstruction rectangles, %d free %s bands of %s um" \
    $signal_pins $supply_layers $obstruction_count [llength $tracks] $::reserved_layer [um [expr {2 * $keepout}]]]
