# ------------------------------------------------------------------------------
# macro_leaves.tcl : the leaf of each SRAM clock pin beside the pin
# ------------------------------------------------------------------------------
# The tree builder gives each SRAM clock pin a leaf cell of its own, and
# balances it at the slow corner, but it may place that cell up to 40 um from
# the pin. Such a wire into the 25 fF pin takes about 13 ps at every corner,
# while the cells above it are a third faster at FF than at SS, so the SRAMs
# with long leaf wires came last at FF and set its skew (run 031). Each leaf
# that drives one macro clock pin alone moves here to the free place nearest
# the pin, outside the macro's halo and clear of the placement blockages,
# where that place is within MACRO_LEAF_REACH um of the pin and nearer than
# the builder's. Legalization after the repair below places it on a row.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set reach [expr {round($::env(MACRO_LEAF_REACH) * $dbu)}]
set halo  [expr {round($::plan_halo * $dbu)}]
set step  [expr {round(0.5 * $dbu)}]
set gap   [expr {round(0.1 * $dbu)}]

# the flow runs its hooks inside a procedure, so the procedures below read
# these two from the global namespace
set ::macro_leaf_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::macro_leaf_blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::macro_leaf_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a cell box is free when it lies in the core and meets no placement blockage
proc box_free {x0 y0 x1 y1} {
    lassign $::macro_leaf_core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        return 0
    }
    foreach box $::macro_leaf_blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# Manhattan distance from a point to a box
proc reach_of {px py x0 y0 x1 y1} {
    set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
    set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

set moved 0
set kept 0
set ::macro_leaf_moved {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$pin isInputSignal]} continue
        set leaf ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set leaf [$term getInst] } else { incr loads }
        }
        if {$leaf eq "" || $loads != 1 || ![[$leaf getMaster] isCore]} continue

        set pbox [$pin getBBox]
        set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        set w [[$leaf getMaster] getWidth]
        set h [[$leaf getMaster] getHeight]
        lassign [$leaf getLocation] lx ly
        set best [reach_of $px $py $lx $ly [expr {$lx + $w}] [expr {$ly + $h}]]
        set builder $best
        set target {}

        # outward from each edge of the macro, beyond its halo, until clear
        foreach edge {west east south north} {
            switch $edge {
                west  { set x [expr {[$mbox xMin] - $halo - $gap - $w}]; set y [expr {$py - $h / 2}]; set dx -$step; set dy 0 }
                east  { set x [expr {[$mbox xMax] + $halo + $gap}];      set y [expr {$py - $h / 2}]; set dx $step;  set dy 0 }
                south { set x [expr {$px - $w / 2}]; set y [expr {[$mbox yMin] - $halo - $gap - $h}]; set dx 0; set dy -$step }
                north { set x [expr {$px - $w / 2}]; set y [expr {[$mbox yMax] + $halo + $gap}];      set dx 0; set dy $step }
            }
            while {[reach_of $px $py $x $y [expr {$x + $w}] [expr {$y + $h}]] <= $reach} {
                if {[box_free $x $y [expr {$x + $w}] [expr {$y + $h}]]} {
                    set d [reach_of $px $py $x $y [expr {$x + $w}] [expr {$y + $h}]]
                    if {$d < $best} { set best $d; set target [list $x $y] }
                    break
                }
                set x [expr {$x + $dx}]
                set y [expr {$y + $dy}]
            }
        }

        set name "[$macro getName]/[[$pin getMTerm] getName]"
        if {[llength $target]} {
            $leaf setLocation {*}$target
            $leaf setPlacementStatus PLACED
            lappend ::macro_leaf_moved [$leaf getName] [sta::get_full_name [sta::db_to_sta_pin $pin]]
            incr moved
            utl::info FLW 940 [format "%s: leaf %s moved from %.1f to %.1f um of the pin" \
                $name [$leaf getName] [expr {double($builder) / $dbu}] [expr {double($best) / $dbu}]]
        } else {
            incr kept
            utl::info FLW 941 [format "%s: leaf %s stays %.1f um from the pin, no free place nearer within %.0f um" \
                $name [$leaf getName] [expr {double($builder) / $dbu}] $::env(MACRO_LEAF_REACH)]
        }
    }
}
utl::info FLW 942 "macro clock leaves: $moved moved beside their pins, $kept kept"

# A moved leaf drives its 25 fF pin over a few um instead of the builder's
# wire, and reaches it earlier than the builder balanced it, by a share that
# depends on the cell the builder chose for the old wire. Once the clocks are
# propagated on the placement's estimate, each moved leaf therefore takes the
# clock buffer with which its SRAM pin arrives nearest the mean arrival of the
# registers at SS (post_cts.tcl calls this).
proc macro_leaf_size {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && $time < 1e20} { lappend arrivals $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set cells $::env(MACRO_LEAF_CELLS)
    foreach {leaf sink} $::macro_leaf_moved {
        set inst [get_cells $leaf]
        set pin [get_pins $sink]
        set first [get_property $inst ref_name]
        set best $first
        set best_gap 1e30
        foreach cell $cells {
            replace_cell $inst $cell
            set gap [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
            if {$gap < $best_gap} { set best $cell; set best_gap $gap }
        }
        replace_cell $inst $best
        utl::info FLW 944 [format "%s: %s for %s, %.1f ps from the registers' mean of %.1f ps" \
            $leaf $best $first $best_gap $mean]
    }
}
