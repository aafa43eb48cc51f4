# ------------------------------------------------------------------------------
# die_area.tcl : starting utilization of the fixed outline
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]
source $::env(TECH_SCAN_TWINS)
source $::env(TECH_MARGINS)
set ::env(SETUP_SLACK_MARGIN) $::stage_setup_margin(floorplan)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Area with scan
# ------------------------------------------------------------------------------

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[info exists ::scan_twin([$master getName])]} {
        set twin [$db findMaster $::scan_twin([$master getName])]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
set core_area [expr {($cell_area + $scan_area + $macro_area) / $::plan_utilization}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# the tallest macro column sets the least height
set group_master {}
foreach {group master pattern order} $::plan_groups {
    dict set group_master $group $master
}
set tallest 0.0
foreach {column orient macros} $::plan_stacks {
    set height 0.0
    if {[dict exists $::plan_stack_gaps $column]} {
        set height [expr {([llength $macros] - 1) * [dict get $::plan_stack_gaps $column]}]
    }
    foreach macro $macros {
        set group [lindex [split $macro /] 0]
        set master [$db findMaster [dict get $group_master $group]]
        set height [expr {$height + double([$master getHeight]) / $dbu}]
    }
    set tallest [expr {max($tallest, $height)}]
}

# The outline is fixed in the floorplan settings. The 52% rule is applied
# again here, and a netlist that it would give another outline is reported.
lassign $::env(CORE_AREA) x0 y0 x1 y1
set width  [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
if {$height < $tallest + 2 * $::plan_halo} {
    utl::error FLW 912 "core height $height um is below the tallest macro column"
}
if {$width > $::plan_aspect_max * $height || $height > $::plan_aspect_max * $width} {
    utl::error FLW 910 "core of $width x $height um does not keep an aspect of $::plan_aspect_max"
}

set used [expr {$cell_area + $scan_area + $macro_area}]
set rule_height [expr {max(sqrt($core_area), $tallest + 2 * $::plan_halo)}]
set rule_width  [plan_snap [expr {max($core_area / $rule_height, $rule_height)}] $::plan_snap_x]
set rule_height [plan_snap $rule_height $::plan_snap_y]
utl::info FLW 911 [format "cells %.0f um2, scan %.0f um2, macros %.0f um2: core %.1f x %.1f um at %.1f%%" \
    $cell_area $scan_area $macro_area $width $height [expr {100.0 * $used / ($width * $height)}]]
if {abs($rule_width - $width) > $::plan_snap_x || abs($rule_height - $height) > $::plan_snap_y} {
    utl::warn FLW 913 [format "the %.0f%% rule would now give a core of %.1f x %.1f um" \
        [expr {100 * $::plan_utilization}] $rule_width $rule_height]
}
