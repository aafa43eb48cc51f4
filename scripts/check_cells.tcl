# ------------------------------------------------------------------------------
# check_cells.tcl : utilization and SLVT share of a layout
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
}
source $::env(FLOW_DIR)/plan.tcl

# cell and macro area over the core area, physical-only cells aside
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    expr {$area / (double([$core dx]) * [$core dy] / $dbu / $dbu)}
}

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

read_def $::env(CHECK_FLOORPLAN_DEF)
set starting [utilization]
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $::env(CHECK_DEF)

set slvt_cap [expr {double($::env(TECH_SLVT_CAP))}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# Fill, decap, taps and endcaps are physical only and count in neither figure.
set instances 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE" || [string match -nocase *FILLER* [$master getName]]
        || [string match -nocase DECAP* [$master getName]]} continue
    incr instances
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set share [expr {double($slvt) / max($instances, 1)}]

# ------------------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------------------

puts [format "instances       %8d" $instances]
puts [format "cell area um2   %8.0f" $cell_area]
puts [format "macro area um2  %8.0f" $macro_area]
puts [format "core area um2   %8.0f" $core_area]
puts [format "starting util.  %8.1f%%  (plan %.0f%%)" [expr {100 * $starting}] [expr {100 * $::plan_utilization}]]
puts [format "utilization     %8.1f%%" [expr {100 * $utilization}]]
puts [format "SLVT instances  %8d  %5.1f%%  (cap %.0f%%)" $slvt [expr {100 * $share}] [expr {100 * $slvt_cap}]]

set failures 0
if {$instances == 0} {
    puts "FAIL no standard cells in $::env(CHECK_DEF)"
    incr failures
}
if {$share > $slvt_cap} {
    puts [format "FAIL SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_cap}]]
    incr failures
}
if {abs($starting - $::plan_utilization) > 0.02} {
    puts [format "FAIL starting utilization %.1f%%, planned %.0f%%" [expr {100 * $starting}] [expr {100 * $::plan_utilization}]]
    incr failures
}
if {$utilization >= 1.0} {
    puts [format "FAIL utilization %.1f%%" [expr {100 * $utilization}]]
    incr failures
}
if {$failures} { exit 1 }
puts "check_cells: passed"
