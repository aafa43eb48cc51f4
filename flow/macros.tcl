# ------------------------------------------------------------------------------
# macros.tcl : macro columns, halos and channel blockages
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set columns [plan_columns $core_x0 $core_x1]

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------

set by_key [plan_find_macros $block]

# ------------------------------------------------------------------------------
# Stacks
# ------------------------------------------------------------------------------

set placed 0
foreach {column orient macros} $::plan_stacks {
    lassign [dict get $columns $column] x0 x1
    set gap [expr {[dict exists $::plan_stack_gaps $column] ? [dict get $::plan_stack_gaps $column] : 0.0}]
    set y $core_y0
    foreach key $macros {
        if {![dict exists $by_key $key]} {
            utl::error FLW 921 "no macro for $key in column $column"
        }
        set inst [dict get $by_key $key]
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]

        # east-edge columns sit against the core edge
        if {$x1 >= $core_x1 - 1e-6} {
            set x [expr {floor(($core_x1 - $width) / $::plan_snap_x) * $::plan_snap_x}]
        } elseif {$x0 <= $core_x0 + 1e-6} {
            set x $core_x0
        } else {
            set x [plan_snap [expr {$x0 + ($x1 - $x0 - $width) / 2}] $::plan_snap_x]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set top [expr {$y + $height}]
        set y [plan_snap [expr {$top + $gap}] $::plan_snap_y]
        incr placed
    }
    dict set stack_box $column [list $x $core_y0 [expr {$x + $width}] $top]
}
if {$placed != [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]} {
    utl::error FLW 922 "$placed macros placed, but the design has others"
}

# ------------------------------------------------------------------------------
# Halos and channels
# ------------------------------------------------------------------------------

proc blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set box [list [expr {max(round($x0 * $dbu), [$core xMin])}] [expr {max(round($y0 * $dbu), [$core yMin])}] \
                  [expr {min(round($x1 * $dbu), [$core xMax])}] [expr {min(round($y1 * $dbu), [$core yMax])}]]
    odb::dbBlockage_create $block {*}$box
}

set halo $::plan_halo
dict for {column box} $stack_box {
    lassign $box x0 y0 x1 y1
    blockage [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}

# Rows leave the channel, so that no tap or endcap stands under its blockage.
proc cut_rows_across {x0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set left [expr {round($x0 * $dbu)}]
    set right [expr {round($x1 * $dbu)}]
    set top [expr {round($y1 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMin] >= $top} continue
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set end [$box xMax]
        odb::dbRow_destroy $row
        set west [expr {($left - $x) / $step}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $step
        }
        set start [expr {$x + (($right - $x + $step - 1) / $step) * $step}]
        set east [expr {($end - $start) / $step}]
        if {$east > 0} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east $step
        }
    }
}

# no rows, and so no taps, in the gaps of a stack
dict for {column gap} $::plan_stack_gaps {
    lassign [dict get $stack_box $column] x0 y0 x1 y1
    cut_rows_across [expr {$x0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}

# a channel is barred where macros stand on both sides of it
foreach name $::plan_blocked {
    set names [dict keys $columns]
    set at [lsearch $names $name]
    set west [dict get $stack_box [lindex $names [expr {$at - 1}]]]
    set east [dict get $stack_box [lindex $names [expr {$at + 1}]]]
    set x0 [lindex $west 2]
    set x1 [lindex $east 0]
    set y1 [expr {min([lindex $west 3], [lindex $east 3]) + $halo}]
    blockage $x0 $core_y0 $x1 $y1
    cut_rows_across $x0 $x1 $y1
}

# a cell-free strip on the pin side of a stack, where its buses enter the logic
foreach {column width} $::plan_pin_strips {
    lassign [dict get $stack_box $column] x0 y0 x1 y1
    if {[lindex $::plan_stacks [expr {[lsearch -exact $::plan_stacks $column] + 1}]] eq "MY"} {
        set strip [list [expr {$x1 + $halo}] [expr {$x1 + $halo + $width}]]
    } else {
        set strip [list [expr {$x0 - $halo - $width}] [expr {$x0 - $halo}]]
    }
    blockage [lindex $strip 0] $y0 [lindex $strip 1] [expr {$y1 + $halo}]
    cut_rows_across {*}$strip [expr {$y1 + $halo}]
}

utl::info FLW 923 "$placed macros placed in [dict size $stack_box] columns"
