# ------------------------------------------------------------------------------
# macro_leaves.tcl : a clock buffer beside each SRAM clock pin, before the tree
# ------------------------------------------------------------------------------
# The tree builder gave each SRAM clock pin a leaf of its own and balanced it
# at SS, but placed it up to 40 um from the pin. Such a wire into the 25 fF
# pin takes about 13 ps at every corner, while the cells above it are a third
# faster at FF than at SS, so the SRAMs with long leaf wires came last at FF
# (run 031). Moving the leaves to their pins after the tree left the builder's
# balance behind: a leaf moved away from its parent came 6 ps late at SS. So
# before the tree each SRAM clock pin gets a buffer of MACRO_LEAF_CELL at the
# free place nearest the pin, outside the macro's halo and clear of the
# placement blockages. The buffer is kept from the builder's changes, and the
# builder balances the tree to its input with the time behind it counted.

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set reach [expr {round($::env(MACRO_LEAF_REACH) * $dbu)}]
set halo  [expr {round($::plan_halo * $dbu)}]
set step  [expr {round(0.5 * $dbu)}]
set gap   [expr {round(0.1 * $dbu)}]
set cell  [[ord::get_db] findMaster $::env(MACRO_LEAF_CELL)]
if {$cell eq "NULL"} {
    utl::error FLW 943 "no cell $::env(MACRO_LEAF_CELL) for the SRAM clock buffers"
}
set w [$cell getWidth]
set h [$cell getHeight]

# the flow runs its hooks inside a procedure, so the procedures below read
# these two from the global namespace
set ::macro_leaf_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::macro_leaf_blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::macro_leaf_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a cell box is free when it lies in the core and meets no placement blockage
proc macro_leaf_free {x0 y0 x1 y1} {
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
proc macro_leaf_reach {px py x0 y0 x1 y1} {
    set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
    set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        set pbox [$iterm getBBox]
        set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]

        # outward from each edge of the macro, beyond its halo, to the first
        # free place; the nearest of the four
        set best {}
        set best_reach 0
        foreach edge {west east south north} {
            switch $edge {
                west  { set x [expr {[$mbox xMin] - $halo - $gap - $w}]; set y [expr {$py - $h / 2}]; set dx -$step; set dy 0 }
                east  { set x [expr {[$mbox xMax] + $halo + $gap}];      set y [expr {$py - $h / 2}]; set dx $step;  set dy 0 }
                south { set x [expr {$px - $w / 2}]; set y [expr {[$mbox yMin] - $halo - $gap - $h}]; set dx 0; set dy -$step }
                north { set x [expr {$px - $w / 2}]; set y [expr {[$mbox yMax] + $halo + $gap}];      set dx 0; set dy $step }
            }
            while {[macro_leaf_reach $px $py $x $y [expr {$x + $w}] [expr {$y + $h}]] <= $reach} {
                if {[macro_leaf_free $x $y [expr {$x + $w}] [expr {$y + $h}]]} {
                    set d [macro_leaf_reach $px $py $x $y [expr {$x + $w}] [expr {$y + $h}]]
                    if {![llength $best] || $d < $best_reach} { set best [list $x $y]; set best_reach $d }
                    break
                }
                set x [expr {$x + $dx}]
                set y [expr {$y + $dy}]
            }
        }
        set name [get_full_name $pin]
        if {![llength $best]} {
            utl::warn FLW 941 [format "%s: no free place within %.0f um, left to the tree builder" \
                $name $::env(MACRO_LEAF_REACH)]
            continue
        }
        lassign $best x y
        set buffer [insert_buffer -buffer_cell $::env(MACRO_LEAF_CELL) -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name macro_clkbuf -net_name macro_clknet]
        set_dont_touch $buffer
        incr placed
        utl::info FLW 940 [format "%s: buffer %s at %.1f um from the pin" $name [get_full_name $buffer] \
            [expr {double($best_reach) / $dbu}]]
    }
}
utl::info FLW 942 "SRAM clock pins: $placed buffers beside their pins"
